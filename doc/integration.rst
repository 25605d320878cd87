=================
Integration notes
=================

The jagged sumcheck assist is a hardened ASAP7 block, ``jsa``. It holds the control, the nine
SRAMs and sixteen copies of the hardened walk tile, ``jsa_tile``, and runs its core clock clk at
943 ps. The register port runs on cfg_clk, which is asynchronous to clk. The die holds four copies
of ``jsa``, each placed whole with its tiles inside, and each reached only through the ports of
``interface.rst`` (section Ports of jsa).

Every figure measured on a layout in these notes describes the three-lane layouts of release 1.1,
built by one ``make signoff SIGNOFF_FLAGS=--release`` run from a clean checkout of commit
``44b07eb``, fast-forwarded to ``7a5e38d`` (the top's recorded figures alone) before the top's
record check (``runs/release-1.1.rst``). Against release 1.0 (``f947f72``) only the top's clock
tree and ECO changed: the tile is the same to the byte, and so are the outlines and pins of both
levels. In that run the tile is signed off and the top is not: every check of the top passes but its mutants, which miss their
bar by one and stand on a 'tool:' row of ``signoff/pending``. Each table of measured figures
names the run in its title.

The figures of that run come from three places in its build folder:

- the sign-off command's report of each level (``build/signoff/LEVEL/report.json``),
- the logs of ``make own-checks`` in the same run (``build/own_checks``), which time both levels
  flat at SS and FF,
- the abstracts and views that the run wrote into ``build/handoff``.

Nothing in the build folder is committed, so these files exist only where the run was made. The
run record quotes the main figures.


Outline and pins
================

Outlines
--------

.. list-table:: Outlines, release 1.1 (7a5e38d), L = 3
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Outline (width x height)
     - Area
   * - jsa_tile
     - 68.904 x 136.08 um
     - 9,376.5 um2
   * - jsa
     - 412.614 x 606.42 um
     - 250,217 um2

The outlines are those of the abstracts. The tile's outline is fixed (specification, section
Floorplan), and the top's follows from the tile's.

The top holds the tiles as a 4 x 4 array, all in R0, row 0 at the south and column 0 at the
west, between the west strip (SRAMs and control) and the east strip (result reduction and stream
out). The specification describes the arrangement (section Floorplan, Top).

Pins of jsa
-----------

Every signal pin is 0.24 um deep and as wide as its layer's least width. Positions are measured
from the lower left corner of the outline.

.. list-table:: Pins of jsa, release 1.1 (7a5e38d), L = 3
   :header-rows: 1
   :widths: 9 8 43 40

   * - Edge
     - Layer
     - Pins
     - Position
   * - West
     - M4
     - s_axis_tdata[127:0], s_axis_tvalid, s_axis_tlast, s_axis_tready
     - y = 294.3 to 312.2 um, in the gap between the SRAMs
   * - West
     - M6
     - scan_in[15:0]
     - four at the middle of each tile row, y = 90.3 to 527.4 um
   * - East
     - M4
     - m_axis_tdata[127:0], m_axis_tvalid, m_axis_tlast, m_axis_tready
     - y = 273.4 to 333.0 um
   * - East
     - M4
     - scan_out[15:0]
     - four at the middle of each tile row, y = 90.3 to 527.5 um
   * - South
     - M5
     - scan_in[19:16], cfg_clk, cfg_rst_n, reg_req, reg_we, reg_addr[15:0], reg_wdata[31:0],
       reg_ack, reg_rdata[31:0]
     - x = 3.5 to 69.6 um, under the west strip
   * - South
     - M5
     - core_rst_n, scan_en, test_mode
     - x = 74.4 to 79.7 um
   * - South
     - M5
     - scan_out[19]
     - x = 209.3 um
   * - South
     - M5
     - clk
     - x = 234.5 um, under the middle vertical channel
   * - South
     - M5
     - scan_out[18:16]
     - x = 396.5 to 406.9 um, under the east strip
   * - North
     -
     - none
     -
   * - Whole outline
     - M9
     - VDD, VSS
     - vertical straps 2.0 um wide from y = 1.07 to 605.35 um, 68 of VDD and 69 of VSS, at a
       pitch of 6 um per rail with the rails 3 um apart

The top routes signals on M2 to M7. M8 and M9 carry only its power grid.

Pins of jsa_tile
----------------

The tile is placed only by the top, and its pins are listed here for completeness. Each bit of
op_data and res_data is level with the band of its bit (specification, section Floorplan, Tile).

.. list-table:: Pins of jsa_tile, release 1.1 (7a5e38d), L = 3
   :header-rows: 1
   :widths: 9 8 43 40

   * - Edge
     - Layer
     - Pins
     - Position
   * - West
     - M4
     - op_data[123:0]
     - y = 1.6 to 134.5 um
   * - West
     - M4
     - op_select, op_index[1:0], op_slot, op_code[2:0], clk, rst_n, scan_en, test_mode
     - y = 60.5 to 71.3 um, clk at 68.0 um
   * - West
     - M4
     - scan_in[3:0]
     - y = 17.3 to 117.7 um
   * - East
     - M4
     - res_data[123:0]
     - y = 1.6 to 134.5 um
   * - East
     - M4
     - res_valid, scan_out[3:0]
     - res_valid at y = 68.0 um, scan_out at 17.3 to 117.7 um
   * - Whole outline
     - M5
     - VDD, VSS
     - vertical straps 0.12 um wide, 13 of each rail, at a pitch of 5.4 um per rail

The tile routes signals on M2 to M5 and keeps nothing above M5.

Abstracts
---------

Each level's abstract (``jsa.lef``, ``jsa_tile.lef``) is written from the routed database in the
same session as its SS Liberty view (``flow/jsa/views.tcl``, ``flow/jsa_tile/views.tcl``). It is
written with the occupied layers bloated, so every layer that the level uses is an obstruction
over the whole outline:

- jsa: M1 to M9 and the threshold-voltage layers,
- jsa_tile: M1 to M5 and the threshold-voltage layers.

The die therefore routes no signal and no supply across a copy of the block. In the top's
sign-off the tile's abstract was the one that the layout was made with, and the tile's Liberty
views and model showed no difference from it. No run of ours has read the top's own abstract
or Liberty views yet.


Clocks
======

clk enters at the south pin, runs up a trunk of six BUFx24 stages in the middle channels to the
tile clock pins, and the strips' register trees and clock gates are balanced so that each group's
latest flop meets the latest group's
(specification, section Floorplan, Top, and ``runs/three-lane-layouts.rst``). The neighbouring engine and memory
fabric balance their trees to the block's latency (specification, section Clock latency and
skew), which the flat timing of both levels measures from the clk port to every flop.

.. list-table:: Clock latency from the port, release 1.1 (7a5e38d), L = 3, flat timing
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Limit
     - func SS
     - shift SS
     - func FF
     - shift FF
   * - clk port to flop
     - 595 ps
     - 486.1 to 555.3 ps
     - 486.1 to 555.3 ps
     - 335.3 to 407.7 ps
     - 335.3 to 407.7 ps
   * - Skew across the block
     - 100 ps
     - 69.3 ps
     - 69.3 ps
     - 72.4 ps
     - 72.4 ps
   * - clk port to tile clk pins
     - 340 ps (budget)
     - 314.6 to 329.6 ps
     - 314.6 to 329.6 ps
     - 233.7 to 251.8 ps
     - 233.7 to 251.8 ps
   * - Tile clk pin to flop
     - 350 ps
     - 171.4 to 203.7 ps
     - 171.4 to 203.7 ps
     - 101.6 to 122.8 ps
     - 101.6 to 122.8 ps
   * - Skew within a tile
     - 80 ps
     - 31.1 ps
     - 31.1 ps
     - 20.5 ps
     - 20.5 ps
   * - cfg_clk port to flop
     -
     - 72.1 to 73.2 ps
     - 72.1 to 73.2 ps
     - 44.4 to 45.9 ps
     - 44.4 to 45.9 ps

Latency is the late arrival of the rising edge at a flop's clock pin with the SDC's derates,
over 100,917 clk flops and 94 cfg_clk flops (``runs/own-checks.rst``, section Definitions). The
two modes gave the same clock figures. Flat timing ran at SS and FF only. The tile pin to flop
figures are read from the run's logs.

The sign-off command also reports the mean arrival at the top's port registers, which the
specification names as the reference of the port budgets (next section):

.. list-table:: Mean arrival at the port registers, release 1.1 (7a5e38d), L = 3, sign-off
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - TT
     - FF
   * - clk, 530 port registers
     - 499.4 ps
     - 407.2 ps
     - 358.0 ps
   * - Port skew, clk port registers (limit 47.2 ps in func)
     - 14.6 ps
     - 10.9 ps
     - 11.6 ps
   * - cfg_clk, 83 port registers
     - 67.3 ps
     - 50.9 ps
     - 42.1 ps

The two modes gave the same figures here as well.

The clock periods, uncertainties and derates are those of the specification (section Clocks and
modes):

- clk runs at 943 ps in func mode, met at SS (0.63 V, 100 C) with 5% OCV. Hold is met at FF.
- cfg_clk runs at 4 ns in func mode and is asynchronous to clk. The die need not balance it to
  clk, and no path between the two clocks is timed. Inside the block every crossing is a
  synchroniser or data held stable behind one, bounded by one core period, with hold cut both
  ways.
- In shift mode both clock ports run at 5 ns (200 MHz), with scan_en = 1 and test_mode = 1.


Port budgets
============

The budgets are those of the specification (section Clocks and modes), where they are counted
from the mean clock arrival at the port registers. ``interface.rst`` does not repeat them. A
budget holds in both directions. An input budget is the time from the clock edge at the reference
to the data at the pin, and an output budget is the time that the block leaves outside, from the
pin to the next edge at the reference.

.. list-table::
   :header-rows: 1
   :widths: 34 12 20 34

   * - Ports
     - Clock
     - Budget
     - Modes
   * - s_axis\_*
     - clk
     - 425 ps
     - func and shift
   * - m_axis\_*
     - clk
     - 380 ps
     - func and shift
   * - reg\_*
     - cfg_clk
     - 2.0 ns
     - func and shift
   * - scan_in[18:0], scan_out[18:0]
     - clk
     - 400 ps
     - func and shift
   * - scan_in[19], scan_out[19]
     - cfg_clk
     - 400 ps
     - func and shift
   * - core_rst_n, cfg_rst_n
     -
     - one core period from the pin
     - func and shift, no hold check
   * - scan_en, test_mode
     -
     - constant
     - 0 in func, 1 in shift

Every hold budget is 0. The sign-off drives every input with a BUFx4_ASAP7_75t_L and loads every
output with 10 fF, which stands for a neighbour's input pin and about 50 um of wire
(``signoff/jsa.limits.toml``). The reset pins are bounded by a maximum delay of one core period
alone (943 ps in func, 5 ns in shift). scan_en and test_mode are timed only in the layout mode,
which asks them to reach every flop and tile within one core period of the clock edge at the pin
(``constraints/jsa.sdc``).

The SDC sets each budget against the clock pin of one reference register of the level, which
``interface.rst`` (section Ports of jsa) defines: the level's own flop nearest the mean clock
arrival, per clock, mode and corner. The top's sign-off and flat timing count from the same
register, and the layout no longer pads the core inputs' hold. Before that definition flat timing
counted from every flop, the tiles' too, and the two-lane layout padded the core inputs' hold by
25 ps to cover the difference.

Timing at the ports:

.. list-table:: Slack, release 1.1 (7a5e38d), L = 3
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Measured
   * - jsa setup, SS
     - +29.9 ps (``s_axis_tvalid`` to ``u_stream_in.entry_data[81]``)
   * - jsa hold, FF
     - +7.1 ps (``u_reduce.sum_data[74]`` to ``u_stream_out.spare_data[74]``)
   * - jsa_tile setup, SS, and hold, FF
     - +32.5 ps, +11.0 ps
   * - Flat setup, func SS, and hold, FF
     - +29.7 ps, +7.1 ps
   * - Flat, at the inputs, setup SS and hold FF
     - +29.7 ps (``s_axis_tvalid``), +12.0 ps (``reg_wdata[9]``)

Inside the top the tile's budgets are 600 ps on op\_*, rst_n and scan_in, and 650 ps on res\_*
and scan_out, counted from the tile's own mean arrival (``signoff/jsa_tile.toml``).


Resets and programming
======================

core_rst_n and cfg_rst_n are active low, asserted asynchronously and released synchronously in
each domain (specification, section Resets). We keep their rules in two places and do not repeat
them here:

- the edges at which each domain enters and leaves reset, and each reset's minimum time low, are
  in the reset table of the specification (section Resets),
- what each reset does at the ports, alone and together, is in ``interface.rst`` (section Resets
  at the ports).

The documents require no order between the two resets. Each minimum time low counts cycles of
both clocks, so clk and cfg_clk must both run while either reset is low. test_mode must be 0 in
functional use, because test_mode = 1 holds the asynchronous clears of the reset synchronisers
inactive.

The host programs a copy in this order, each step by the section of ``interface.rst`` named:

#. Release both resets (Resets at the ports).
#. Write the heights and COLUMNS while BUSY = 0 (Register map, and Where requests meet), through
   the register protocol (Register port, Protocol).
#. Set CONTROL.ENABLE (Register map).
#. Send one packet per round, in the beat order of section Stream in. The sums return in packet
   order (Stream out).
#. After a core reset, set ENABLE again, and COLUMNS unless N = 1 (Resets at the ports).


Power
=====

The static drop limit of 3% per rail is shared between the levels (specification, section Power
grid). The top's 2.0% runs from the bumps to the tile pins and to the cells and SRAMs of the
strips, and the tile's 1.0% from its own pins. The analysis takes the bumps as ideal sources, so
the 3% leaves no share for a die-level grid between the bumps and the block's M9 straps.

The IR analysis of the top feeds each rail as the die is expected to feed it:

- one bump per rail every 50 um in both directions, the VSS bumps half a pitch north of the VDD
  bumps,
- each bump a 16 um pad on the M9 straps of its rail under it, read as 5 points on each strap,
- 1,150 points on VDD and 1,080 on VSS over the whole outline (``scripts/bumps.py``,
  ``signoff/jsa.power.toml``).

A die whose bumps lie otherwise must run the analysis again on its own feed.

.. list-table:: Supply and drop, release 1.1 (7a5e38d), L = 3
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - jsa_tile
     - jsa
   * - Supply pins
     - VDD, VSS on M5
     - VDD, VSS on M9
   * - Share of the 3% drop
     - 1.0%
     - 2.0%
   * - Static drop, VDD
     - 0.22% (1.51 mV)
     - 1.26% (8.85 mV, in tile r0_c1)
   * - Static drop, VSS
     - 0.22% (1.54 mV)
     - 1.35% (9.42 mV, in tile r2_c1)
   * - Power, workload at TT
     - 14.99 mW
     - 288.6 mW, 279.4 mW of it in the tiles and SRAMs

The workload is the testbench's run of four back-to-back 256-column rounds with clk at 944 ps and
cfg_clk at 4 ns, in func mode at TT. Four copies on the die thus draw about 1.15 W in that
workload. The top's M6 straps stand every 2.7 um, twice as close as the tile's M5 pins, so that
each pin takes a via every 2.7 um; with M6 every 5.4 um the top's VSS drop was 2.006%, over its
share (``runs/make-signoff-denser-grid.rst``, section The change).


Scan
====

The top has 20 chains (specification, section Scan). A chain enters and leaves at the pins of
the outline table above.

.. list-table:: Scan chains, release 1.1 (7a5e38d), L = 3
   :header-rows: 1
   :widths: 18 42 14 26

   * - Chains
     - Content
     - Clock
     - Flops
   * - 0 to 15
     - chain 4r + c runs through chain c of the four tiles of row r, west to east
     - clk
     - 5,880 each
   * - 16 to 18
     - the top's core flops
     - clk
     - 2,277, 2,277 and 2,276
   * - 19
     - the configuration flops
     - cfg_clk
     - 87

The tile's four chains hold 1,470 flops each. Every chain repeated its
scan_in bits at scan_out after exactly its length in the run's gate-level shift test. No chain
mixes clocks, and fourteen flops of the synchronisers are not scanned (specification, section
Scan).

- scan_en is the shift enable and the test enable of every clock gate.
- test_mode holds the asynchronous clears of the reset synchronisers inactive, so scan controls
  the internal resets.
- Both are 1 in shift mode and 0 in func mode.
- Shift runs at 200 MHz on both clocks, so the longest chain of 5,880 flops loads in 29.4 us.


Hand-off views
==============

``make handoff`` builds both levels from the RTL where they are not built yet, to their GDS and
views, and copies each level's files into a folder of its own:

- ``build/handoff/jsa_tile``,
- ``build/handoff/jsa``.

``build/`` is ignored by git and may be a link to a cache folder. Nothing that make builds is
committed, so every user builds the views from a checkout with the tools named in
``tools/README.rst``. In the release run of release 1.1 the hand-off was its first step and took
18 minutes from an empty build folder on 8 threads, beside a second build of the same commit.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``final.gds``
     - The layout, streamed from the routed DEF with the kit's cell layouts. The top's GDS holds
       the tile's GDS. The SRAMs have no layout in the kit and stay empty cells.
   * - ``LEVEL.lef``
     - The abstract, with the obstructions described above.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing models of the routed level with propagated clocks. Each corner is written in a
       session of its own, because with several corners loaded every view took the slow
       clock-to-output. They are written from the level's SDC without its set_driving_cell,
       because the user's own cells drive the ports.
   * - ``final.v``
     - The flow's routed netlist. It has no supply pins and lists the fill, decap and tap cells
       too (2,264,552 in the top).
   * - ``final.spef``
     - The flow's own extraction of the routed level, one set of RC rules for every corner.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The level's SDC of each mode, written back from a session on the final database with
       every port budget resolved to a number against the reference register at SS. Note that
       the timer passes no clock through a clock gate whose SE is held at 1, so time shift mode
       with the constant on the scan flops' SE pins instead of scan_en, as our flat timing
       does.

The project's own SDC (``constraints/LEVEL.sdc``) holds every mode in one file, selected by the
environment variable ``SIGNOFF_MODE``, and places its budgets with a helper of the sign-off
command. The hand-off's SDC of each mode needs neither.
The SRAMs' LEF and Liberty views are the kit's and are not copied. For simulation the project's
own SRAM models in ``models/`` stand in for the kit's (specification, section Memories).

Note that the sign-off command timed its own netlist, exported from the same DEF, with its own
extraction. The timing figures in these notes rest on those, and the hand-off's netlist, SPEF
and Liberty views are the flow's.

The model and the slice check on their own
------------------------------------------

The reference model needs only Python 3 and its standard library. From the root of a checkout:

- ``make model`` (or ``python3 -m unittest discover -s model``) runs its 22 tests, in 6.6 s on a
  clone of commit ``53c8828``, where one test is an expected failure.
- ``make cases`` (``python3 model/gen_cases.py``, then ``python3 model/gen_tile_cases.py``)
  writes ``tests/cases`` again. On the same clone it took 9.4 s and left the committed cases
  unchanged.
- ``jsa_model.round_sum(heights, challenges, values)`` gives the round sum of one packet, with
  ``model`` on the Python path, the cumulative heights t(y), 28 pairs (zr_k, zi_k) and one value
  per column, each element a tuple of four coefficients. ``pack_stream`` turns it into the
  m_axis_tdata word.

The slice check, ``scripts/check_slices.tcl``, reads a tile DEF and the sites that the slice
placement wrote (``slice_sites.txt``), and fails when a sliced register lies more than 1.5 um from
its site. The slice placement itself, ``flow/jsa_tile/slices.tcl``, runs only inside the tile's
floorplan stage (``make jsa_tile-floorplan``), which writes ``build/jsa_tile/slice_sites.txt``.
The check runs on its own in either of these ways:

- ``make own-slices OWN_TILE_DEF=DEF OWN_SLICE_SITES=SITES``, which writes
  ``build/own_checks/slices.log``,
- ``PLATFORM_DIR=PLATFORM CHECK_DEF=DEF CHECK_SITES=SITES openroad -exit -no_init -threads 1
  scripts/check_slices.tcl``, with the ASAP7 platform folder of ``tools/flow.mk``.

On the routed tile and sites of the ``make signoff`` run of ``efbd7b1`` both ways printed
``sliced registers 1996, furthest 0.000 um from its site`` and ``SLICE CHECK PASSED``, in 2.6 s.


Estimates and gaps
==================

These figures rest on estimates:

- The kit's SRAM views are typical only. The same view serves SS and FF with a derate of 10%
  instead of 5% (``constraints/jsa.sdc``), so every path that touches an SRAM is an estimate at
  SS and FF (specification, section Memories).
- The SRAMs' power for the IR analysis is taken as 2.0 mW for each fakeram_256x128 and 0.7 mW
  for each fakeram7_256x32, 12.8 mW for the nine (``signoff/jsa.toml``). The sign-off notes that
  power and IR drop are estimates for this reason.
- The switching activity comes from a simulation without cell delays, so glitch power is left
  out.
- One set of RC rules serves SS and FF, so the two corners differ only in their cell libraries.
- The top's sign-off times the tiles by their Liberty views. Only the project's flat timing, run
  at SS and FF, times the hierarchy whole.

These were not run or not checked:

- LVS of devices. ASAP7 has no LVS deck. The sign-off command's lvs check compared the GDS with
  the database (wires, vias, pins and cells), checked that every n-well reaches a tap, that no
  shape on a device layer is drawn over the cells and that every port has its label, and traced
  the GDS's metal and vias to the cells' pins for shorts and opens. It extracted no device. In the
  top's run the SRAMs were black boxes taken as their LEF pins, and the tiles were traced to their
  pins and not checked inside (the tile's own run checked them).
- Antenna rules, which the kit does not have.
- DRC of the whole outline. The deck ran 258 rules on a sample of windows, 378 of 1,887 in the
  top and 36 of 72 in the tile, and left unjudged the markers of rules that stock blocks break
  too (379,182 in the top, 12,510 in the tile).
- Dynamic drop. The IR analysis is static.
- Scan beyond shifting. The simulations shift every chain but capture through none, no test
  pattern was generated and no fault coverage was measured. Equivalence was proved with
  scan_en = 0 only.
- Flat timing at TT. It ran at SS and FF.
- Any check of four copies together, or of the block in a die.
- A sign-off of the whole block at L = 3. The tile passes, and the top leaves its mutants open
  on a 'tool:' row (``README.rst``, Status).

The top's hold margin is thin (+7.1 ps at FF). The clock reaches its latest flop 39.7 ps inside
its 595 ps limit at SS, and the tile pins within the 340 ps that the specification budgets for
the trunk (section Clock latency and skew).
