Own sign-off checks
===================

The sign-off command judges each level on its own. It times the top with the tile's Liberty view,
counts only the top's own registers in its clock figures, and traces no scan chain. We therefore
keep seven checks of our own, which ``make own-checks`` runs on the sign-off outputs of both levels
and reports with one line each:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Check
     - Files
     - Passes when
   * - flat_timing
     - ``scripts/flat_timing.tcl``
     - the top and its sixteen tiles, linked flat with each tile copy's parasitics at its instance
       path, have no negative setup or hold slack in func and shift mode at SS and at FF
   * - clock_tree
     - the same sessions
     - clk reaches every flop at most 595 ps after the port with at most 100 ps of skew, and
       every flop of a tile at most 350 ps after the tile's clk pin with at most 80 ps of skew
       within the tile, in both modes at both corners
   * - cell_share
     - ``scripts/cell_share.py``
     - SLVT cells are at most 25% of the standard cells of each level
   * - slices
     - ``scripts/check_slices.tcl``
     - every sliced register of the routed tile lies within 1.5 um of its site
   * - sram_clock
     - ``scripts/check_slices.tcl``
     - every SRAM clock buffer of the routed top lies within 10 um of the site that the ECO planned
       for it, its driver's location
   * - scan_shift
     - ``tb/scan_shift_tb.sv``, ``scripts/scan_shift_lengths.py``
     - every chain of both levels repeats its scan_in bits at scan_out after exactly the chain's
       length, and not before
   * - four_state
     - ``tb/four_state_tb.sv``
     - s_axis_tready, m_axis_tvalid, m_axis_tlast and reg_ack (res_valid at the tile) are never
       X or Z in 600 clk cycles after reset, with both clocks running and all inputs idle

A check that cannot run fails: a missing file, a line that a script cannot read, a crash, a
time-out or a report without its verdict line.

Definitions
-----------

- Latency is the late arrival of the rising clock edge at a flop's clock pin, at one corner and
  with the SDC's derates. Skew is the spread between the earliest and the latest of these
  arrivals, which is stricter than the skew between launching and capturing pairs.
- A hierarchical pin carries no arrival, so a tile's clk pin is timed at the first cells inside
  the tile that the pin drives.
- The cfg_clk latency is printed with no limit.
- The cell share counts every ASAP7 standard cell, tie cells included. Fill, decap and tap cells
  are left out, and the SRAMs and tiles are no standard cells. Utilization is the area of the
  counted cells over the area of the rows.
- A scan chain's length comes from the level's stitching record. A top chain 4r + c runs through
  chain c of the four tiles of row r, so it is four tile chains long.

Inputs
------

By default every check reads the sign-off command's outputs, ``build/signoff/LEVEL/layout/final.v``
and ``final.def`` and ``build/signoff/LEVEL/parasitics/SS.spef`` and ``FF.spef``, with the chain
records and slice sites from ``build/jsa_tile`` and ``build/jsa``. Each input is a make variable
(``OWN_TILE_OUT``, ``OWN_TOP_NETLIST``, ``OWN_TOP_SPEF_SS`` and so on in ``mk/own_checks.mk``).
The runs below read copies taken into ``build/own_checks/inputs`` while the layouts were being
rebuilt.

The simulations run the kit's RVT cell models, renamed at run time for LVT and SLVT, with 20 ps
from clock to output on every flop. Without that delay a flop behind a later branch of the
zero-delay clock tree could sample its neighbour's new value in the same edge. The team's
simulator ran every netlist of both levels, so no other simulator stood in.

Clock gates in shift mode
-------------------------

The SDC holds scan_en at 1 in shift mode. The timer passes no clock edge through an ICG whose SE
is held at 1, so the flops behind the clock gates were left unclocked and untimed. The flat script
now moves the constant from the scan_en port to the SE pins of the scan flops.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routed tile alone, shift mode, SS
     - scan_en held at the port
     - held at the scan flops' SE
   * - Flops with no clock arrival
     - 3,456 of 4,859
     - 0
   * - Hold slack
     - +27.5 ps
     - +17.1 ps
   * - Latest clock arrival
     - 175.3 ps (clocked flops only)
     - 193.3 ps

Runs
----

We ran the checks on three sets of inputs, copied from the build folders at the times given:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Inputs
     - Contents
   * - placed top
     - the top's placed netlist and DEF (22:06, no clock tree) with placement-estimated parasitics
       (``scripts/flat_timing_spef.tcl``), and the tile's sign-off outputs
   * - routed top, flow
     - the flow's routed top (``build/jsa/final.*`` of 00:40) with its own extraction, and the
       tile's sign-off outputs
   * - sign-off outputs
     - both levels' sign-off outputs: the tile's run of 23:46 (SIGNOFF PASS), and the top's run
       started at 00:54 (layout at 00:55, parasitics at 01:16, the run itself still going)

The chain records and slice sites came from ``build/jsa_tile`` (22:04) and ``build/jsa`` (23:57).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Check
     - placed top
     - routed top, flow
     - sign-off outputs
   * - flat_timing
     - FAIL (no top clock tree)
     - FAIL (trunk nets partly annotated)
     - FAIL (hold at the stream-in ports)
   * - clock_tree
     - FAIL (no top clock tree)
     - FAIL (as above)
     - FAIL (block latency and skew)
   * - cell_share
     - PASS
     - PASS
     - PASS
   * - slices
     - PASS
     - PASS
     - PASS
   * - scan_shift
     - PASS
     - PASS
     - PASS
   * - four_state
     - PASS
     - PASS
     - PASS

Flat timing of the sign-off outputs, from ``build/own_checks/flat/MODE_CORNER.log``. Times are in
ps, and the tile figures are the extremes over the sixteen copies.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Worst setup slack
     - +24.7
     - +244.4
     - +1,941.7
     - +2,409.5
   * - Worst hold slack
     - -0.4
     - -22.2
     - -1.7
     - -21.3
   * - clk port to flop (limit 595)
     - 474.0 to 616.9
     - 305.4 to 409.3
     - 474.0 to 616.9
     - 305.4 to 409.3
   * - Skew across the block (limit 100)
     - 143.0
     - 103.9
     - 143.0
     - 103.9
   * - Tile clk pin to flop (limit 350)
     - 148.3 to 191.1
     - 86.7 to 116.0
     - 148.3 to 191.1
     - 86.7 to 116.0
   * - Skew within a tile (limit 80)
     - 39.9
     - 27.4
     - 39.9
     - 27.4
   * - cfg_clk port to flop
     - 183.1 to 185.3
     - 122.3 to 124.3
     - 183.1 to 185.3
     - 122.3 to 124.3

The worst setup path lies inside the tiles (``g_lane[0].u_lane.b_q[15]`` to
``u_mult.sum_q[26]``, +24.7 ps in each of the ten copies that the report lists). Every failing hold path starts at a stream-in port
(``s_axis_tdata[0]`` to ``u_stream_in.entry_bad[1]``, -22.2 ps at FF). A session of
its own (func mode) timed hold between registers alone, and found +18.4 ps at SS and +8.2 ps at FF
(``u_reduce.lane[127]`` to ``u_reduce.captured[932]``).

The other checks on the sign-off outputs:

- cell_share: the tile has 1,007 SLVT cells of 23,762 (4.2%) at 64.4% utilization, and the top
  3,850 of 50,096 (7.7%).
- slices: 1,996 sliced registers, the furthest 0.054 um from its site.
- scan_shift: the tile's chains are 1,214, 1,215, 1,215 and 1,215 flops long, the top's chains 0 to
  15 are 4,856 to 4,860 flops through the tiles, chains 16 to 18 are 2,277, 2,277 and 2,276, and
  chain 19 on cfg_clk is 87. Every chain repeated its input exactly, with no mismatch.
- four_state: the control outputs of both levels stayed known for 600 clk cycles after reset.

One flat session takes 8 to 10 minutes and up to 6 GB in sta, and the four run side by side. The
whole ``make own-checks`` took 8.8 minutes on the sign-off outputs. The layout tool's timer read
the tile at two corners in 4 s against sta's 26 s, but gave one pin's setup slack as 197.9 ps
where sta gave 194.5 ps, so the flat script runs in sta, the timer that the sign-off command also
uses.

Seen to fail
------------

Each check was given a bad input once:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Check
     - Bad input
     - Message
   * - flat_timing
     - no top SPEF (the default path before the top's sign-off run)
     - ``FLAT TIMING FAILED: build/signoff/jsa/parasitics/SS.spef not found``
   * - flat_timing
     - the placed top, which has no clock tree, with placement-estimated parasitics
     - ``FLAT TIMING FAILED: negative slack in func SS`` (setup -17,767 ps, hold -18,435 ps)
   * - flat_timing
     - the routed top of 00:40, whose trunk nets shared their buffers' names
     - ``51 loaded nets have no parasitics (first clk_trunk_centre/Y)``
   * - clock_tree
     - the placed top
     - ``CLOCK TREE FAILED: func SS: clk latency 25075.6 ps, clk skew 18124.7 ps, ...``
   * - cell_share
     - the routed tile's DEF with a third of its LVT and RVT cells renamed to SLVT
     - ``CELL SHARE FAILED: jsa_tile SLVT share 35.1% is over 25%``
   * - cell_share
     - the same DEF cut after 300 kB
     - ``declares 100829 components and lists 3285``
   * - slices
     - one site moved by 2 um
     - ``FAIL op_data_q\[1\]$_DFF_P_ 2.00 um``, ``SLICE CHECK FAILED: 1 of 1996 registers``
   * - slices
     - a line that is no site
     - ``FAIL line not understood: garbled line here now``
   * - sram_clock
     - the routed top's DEF with ``sram_clock_356441`` moved 20 um east
     - ``FAIL sram_clock_356441 19.88 um``, ``SRAM CLOCK CHECK FAILED: 1 of 9 buffers``
   * - sram_clock
     - an empty sites file
     - ``SRAM CLOCK CHECK FAILED: 0 of 0 buffers``
   * - sram_clock
     - a site for ``sram_clock_9``, which the DEF does not contain
     - ``FAIL sram_clock_9 missing``, ``SRAM CLOCK CHECK FAILED: 1 of 10 buffers``
   * - scan_shift
     - the routed tile with flop 11 of chain 2 taking flop 10's scan input, so that flop 10 is
       skipped
     - ``chain 2: output known after 1214 shifts, before its 1215 flops are filled``, 31
       mismatches, ``SCAN SHIFT FAIL: 1 of 4 chains``
   * - scan_shift
     - chain 1 of the tile given as 1,216 flops long
     - ``chain 1: 1216 flops, 41 mismatches``
   * - four_state
     - the routed tile with the res_valid flop fed from its own output
     - ``600 unknown samples``, ``FOUR STATE FAIL: jsa_tile res_valid unknown after reset``
   * - four_state
     - the placed top with the s_axis_tready flop fed from its own output
     - ``FOUR STATE FAIL: jsa control outputs unknown after reset``

The slice script used to skip a line it could not read and pass, and it now fails on it. It also
takes its limit, its noun and its verdict's title from the environment, so that the sram_clock
check runs it with a limit of 10 um; without them it prints and decides as before.

Later layouts
-------------

Flat timing and the clock figures on the top's later layouts, each with the tile's sign-off
outputs of commit ``41e64e9``. Times are in ps, at SS unless FF is named, in func mode. On the
first two, shift mode gave the same clock figures and hold within 0.6 ps; the third ran func
mode only.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``6bd306c``
     - ``b93973a``
     - ``efbd7b1``
   * - Top parasitics
     - sign-off, partial run
     - sign-off, partial run
     - the flow's own extraction
   * - Worst setup slack
     - +12.5
     - +6.2
     - +7.8
   * - Worst hold slack at FF
     - -6.4
     - +6.7
     - +7.8
   * - clk port to flop (limit 595)
     - 517.8 to 593.2
     - 516.8 to 596.0
     - 477.0 to 560.7
   * - Skew across the block (limit 100)
     - 75.4
     - 79.2
     - 83.7
   * - clk port to flop at FF
     - 325.3 to 399.2
     - 324.7 to 384.8
     - 308.6 to 380.4
   * - Verdict
     - flat timing fails (hold at FF)
     - clock tree fails (latency)
     - both pass

- ``6bd306c``: the groups balanced, every hold miss on ``s_axis_tdata`` into
  ``u_stream_in.entry_data`` at FF (ten paths, -6.4 ps at worst). The input budget was launched from
  a reference flop 307.1 ps after the edge in flat timing, 17.7 ps earlier than the top's own
  reference. The top's own sign-off read +11.3 ps on the same path.
- ``b93973a``: the layout SDC asks 25 ps more hold of the core inputs (``constraints/jsa.sdc``),
  and flat hold passes. The latest flop, in the westmost tiles, came 1 ps past the limit.
- ``efbd7b1``: the balance took a BUFx4 stage (about 45 ps on two tile pins) for each tile group;
  it now tries three cells and keeps the nearest (``flow/jsa/clock.tcl``, section BALANCE). The
  westmost tiles' pins moved from 390 to 350 ps. This column is from the flow's own extraction of
  the top, not the sign-off's, and the whole ``make own-checks`` run on the sign-off outputs is in
  ``make-signoff.rst``.

Three lanes (commit ``d8bd54e``)
--------------------------------

All six checks ran on the sign-off outputs of the three-lane tile (the tile's ``--record`` run)
and of the three-lane top (its sign-off run of ``d8bd54e``, outputs read once written), with flat
timing counting the budgets from the interface's reference register.

==========================  ============================================  ========
Check                       Figure                                        Result
==========================  ============================================  ========
Flat timing, func SS        setup -3.6 ps, hold +23.2 ps                  fail
Flat timing, func FF        setup +212.2 ps, hold +7.2 ps                 pass
Flat timing, shift SS, FF   pass at both corners                          pass
Stream inputs, func SS      setup +5.5 ps (s_axis_tvalid), hold +44.2 ps  pass
Clock, clk port to flop     505.8 to 608.8 ps at SS (limit 595)           fail
Clock skew, block           103.1 ps at SS, 110.5 ps at FF (limit 100)    fail
Tile pins, tile trees       341.6 to 389.1 ps; 171 to 212 ps, skew 31.1   pass
SLVT share                  8.0% tile, 7.4% top                           pass
Slice check                 2,126 registers, 0.000 um                     pass
Scan shift, four-state      every chain, no unknown control output        pass
==========================  ============================================  ========

The failing path in flat timing runs from ``u_sequencer.pair_cycle[1]`` to a heights SRAM's
address, launched at 598.1 ps against the SRAM's clock at 592.9 ps through the SRAM inputs' hold
buffers. The latest flops of the block are 1,585 registers of the west strip's south register
tree, all above 595 ps: the weight generator's gated coefficient, pair and hold registers
(up to 608.8 ps), the stream in's entry and value registers and value SRAM 1's read hold. The
earliest are three channel registers of tile column 2 (505.8 ps). The clock stage's estimate had
put that register tree's mean at the latest group's 498.6 ps. On the routed layout the flow's own
extraction gives the weight generator's hold registers 586.5 ps and the sign-off's extraction
608.8 ps in flat timing; where the estimate loses the difference has not been traced. The tiles'
flops lie at 513 to 592 ps.
Left for the next layout: more register roots along the west strip, so that its trees are
shallower, and the estimate taken at the layers on which the register trees route.

Open
----

What was not checked:

- The first runs above read copies taken while the top's sign-off run was still going, and both
  layouts have been rebuilt since, so their figures refer to those copies only.
- The SS and FF parasitics that the sign-off command wrote are the same file at each level, so the
  two corners differ only in their cell libraries.
- The SRAMs have only a typical view, which serves both corners with the SDC's doubled derate.
- The simulations are zero-delay, apart from the flops' 20 ps. They shift the chains but do not
  capture through them, and the four-state run keeps every input idle.
- The reference register of the port budgets is the interface's, and neither it nor the top's
  sign-off's is the system's, which the specification leaves to the stream's source.

Commands, from the project's root:

- ``make own-checks``: all seven checks on the sign-off outputs of both levels.
- ``make own-checks OWN_TILE_OUT=DIR OWN_TOP_OUT=DIR``: the same on copies with the sign-off
  command's folder layout.
- ``make build/own_checks/estimated/jsa.spef``, then ``make own-checks
  OWN_TOP_NETLIST=build/jsa/place.v OWN_TOP_DEF=build/jsa/place.def
  OWN_TOP_SPEF_SS=build/own_checks/estimated/jsa.spef
  OWN_TOP_SPEF_FF=build/own_checks/estimated/jsa.spef``: the placed top, to try the checks before
  routing. Its timing means little, since the placed top has no clock tree.
- ``make own-flat``, ``own-cell_share``, ``own-slices``, ``own-scan_shift`` and ``own-four_state``
  run one check, and the logs are in ``build/own_checks``.
