Clock latency of the top: cause and fix
=======================================

Release 1.0 meets the clock limits with little room for the block beside it. Its latest flop is
reached 587.8 ps after the clk port at SS, against the 595 ps to which the neighbouring blocks
balance their trees (specification, section Clock latency and skew), and its tile clock pins at
339.4 to 363.9 ps lie up to 24 ps over the 340 ps trunk budget. This note traces the latency to
its cause and records the attempts to win it back.

Method
------

All figures are late arrivals of the rising edge at SS, func mode, with the OCV derate, on routed
layouts extracted by the sign-off command (``signoff run signoff/jsa.toml --only parasitics -D
top_build=FOLDER --out FOLDER``, whose ``parasitics/SS.spef`` and ``FF.spef`` are read).
``scripts/clock_trace.tcl`` reads the layout as the flat check does and reports the latest flop,
its clock path, every tile pin and each trunk group (the flops behind one tap, register root or
gate net). With ``FLAT_TILE_LIB`` set it takes the tiles as their timing view, which gives the
same latest top flop as the flat run (587.8 ps on the release layout) in 83 s in place of about
20 minutes, and tile pins 1.2 to 1.3 ps earlier than the flat run. ``scripts/clock_wires.py``
joins such a path with the routed DEF and the SPEF. ``make own-trace`` runs both on a level's
sign-off outputs, at SS and FF, and ``make own-new-buffers`` runs ``scripts/new_buffers.tcl`` on
the clock and global-route stages of ``build/jsa``. On the release layout:

::

    make own-trace TRACE_GROUPS=clk_trunk_gates_8     # 3.5 minutes
    make own-new-buffers

Each attempt was read by the same script run directly, with ``FLAT_TOP_NETLIST`` and
``FLAT_TOP_SPEF`` pointing at that attempt's sign-off extraction.

The latest flop of release 1.0
------------------------------

The latest flop is ``u_operand_bus.g_column[0].data[66]``, one of 1,377 flops behind the gate net
of the west column's lower tap (``clk_trunk_gates_0``). Its clock path in the release layout:

.. list-table::
   :header-rows: 1

   * - Driver
     - Cell
     - Load (fF)
     - Wire (um)
     - R to load (ohm)
     - C ground / coupling (fF)
     - Slew at load (ps)
     - Cell / wire (ps)
     - At load (ps)
   * - clk port
     -
     - 3.5
     - M5 12
     -
     - 1.1 / 0.0
     - 19.3
     - 6.5 / 0.0
     - 6.5
   * - clk_trunk_root
     - BUFx24 SLVT
     - 23.4
     - M7 152
     - 2,098
     - 21.1 / 0.0
     - 67.6
     - 26.2 / 21.5
     - 54.2
   * - clk_trunk_riser
     - BUFx24 SLVT
     - 23.7
     - M7 145
     - 2,034
     - 16.8 / 4.5
     - 73.6
     - 34.0 / 23.1
     - 111.4
   * - clk_trunk_middle
     - BUFx24 SLVT
     - 31.3
     - M6 157
     - 1,215
     - 15.1 / 9.2
     - 48.0
     - 37.6 / 12.7
     - 161.6
   * - clk_trunk_west (arm)
     - BUFx24 SLVT
     - 18.8
     - M6 78, M7 14
     - 1,308
     - 8.4 / 5.7
     - 40.3
     - 31.7 / 11.7
     - 205.0
   * - clk_trunk_column_0
     - BUFx24 SLVT
     - 64.8
     - M6 17, M7 292
     - 2,232
     - 33.6 / 17.1
     - 133.4
     - 33.6 / 42.8
     - 281.4
   * - clk_trunk_gates_0
     - BUFx24 SLVT
     - 22.1
     - M6 54, M7 94
     - 2,101
     - 16.1 / 5.5
     - 66.9
     - 40.6 / 20.4
     - 342.3
   * - balance stage 1
     - BUFx4 LVT
     - 2.5
     - M6 1
     - 171
     - 0.2 / 0.0
     - 18.5
     - 43.3 / 0.4
     - 386.0
   * - balance stage 2
     - BUFx12f LVT
     - 2.4
     - 0
     - 79
     - 0.0 / 0.0
     - 8.6
     - 19.4 / 0.2
     - 405.6
   * - gate net root
     - BUFx16f SLVT
     - 37.8
     - M6 68, M7 112
     - 810
     - 22.3 / 5.6
     - 46.0
     - 23.6 / 9.9
     - 439.1
   * - gate net leaf
     - BUFx12f SLVT
     - 36.8
     - M6 56, M7 134
     - 2,157
     - 24.3 / 6.2
     - 94.4
     - 27.2 / 29.4
     - 495.7
   * - clock gate
     - ICGx2 LVT
     - 3.7
     - M5 7
     - 295
     - 1.0 / 0.4
     - 28.7
     - 34.5 / 1.0
     - 531.2
   * - gated tree root
     - BUFx12f SLVT
     - 24.8
     - M5 44
     - 766
     - 4.8 / 3.6
     - 34.5
     - 25.5 / 6.1
     - 562.8
   * - gated tree leaf
     - BUFx12f SLVT
     - 11.0
     - M7 29, M2 to M6 21
     - 651
     - 5.1 / 2.8
     - 19.2
     - 21.9 / 3.1
     - 587.8

The trunk's six stages take 342 ps to the gate net's root, 118 ps of it in the wires: the trunk
runs at the least width of M6 and M7 (12.5 and 11.9 ohm/um), and a column net carries 310 um of
wire and six loads. Two balance stages then add 63 ps, and the gate net and the gated tree 182 ps.

The path from the same column to the pin of tile r0_c0 (362.6 ps here, 363.9 ps in the flat run)
shares the trunk up to the column and then leaves it at the tap:

.. list-table::
   :header-rows: 1

   * - Driver
     - Cell
     - Load (fF)
     - Wire (um)
     - R to load (ohm)
     - C ground / coupling (fF)
     - Slew at load (ps)
     - Cell / wire (ps)
     - At load (ps)
   * - clk port to clk_trunk_column_0 (trunk)
     - as above
     -
     -
     -
     -
     - 133.4
     -
     - 281.3
   * - clk_trunk_tap_0 (trunk)
     - BUFx24 SLVT
     - 2.5
     - M6 2
     - 176
     - 0.2 / 0.0
     - 21.2
     - 38.1 / 0.4
     - 319.9
   * - balance stage
     - BUFx12f LVT
     - 32.0
     - M7 144
     - 1,039
     - 13.3 / 8.9
     - 57.7
     - 29.0 / 13.7
     - 362.6

The trunk thus takes 319.9 ps to the tap's output and the balance stage 42.7 ps with its wire to
both tiles' pins. Without the stage the tap would drive that wire itself, and the pin would come at
about 335 ps.

The balance in the clock stage delays every group until its mean arrival, by the placement's
estimate, is within half a stage of the latest group's mean. It therefore sets each group's mean,
not its latest flop, and the large west groups spread over 32 to 38 ps: gates_0 came to a mean of
567.2 ps and a latest flop of 587.8 ps, 30 ps after the latest mean in the estimate (558 ps). The
estimate also missed the west column net, whose coupling (17 to 22 fF) it did not price, by about
13 ps.

Where the 20 ps came from
-------------------------

The same flow with M6 straps every 5.4 um (``TOP_M6_PITCH=5.4 make jsa-eco`` from a copy of the
release build, commit ``48bd915``) gave the same latest flop at 567.5 ps, 20.3 ps earlier, and
every large trunk group 20.6 to 21.5 ps earlier in the mean. On the path to the east column's
loads each trunk wire is within 1.3 ps of the release layout's, 3 ps in all, so the grid did not
slow the clock's own wires.

The grid reached the clock through placement. The global placer's routing estimate counts the
straps (``GPL-0047``: the top 1% at 6.64 times the target with straps every 2.7 um, 6.28 with 5.4),
so the cells landed elsewhere. With the release placement the tree builder gave the tree behind
the reduction's capture gate (``u_reduce.u_capture_gate``, 1,984 flops along the east strip) six
levels in place of five (``CTS-0017``; latency 192.0 to 200.7 ps against 174.2 to 193.0 ps). That
gate's group, which takes no balance stage, was the latest group, at 555.9 ps in the balance's
estimate against 537.4 ps, and the balance delayed every other group to it.

The denser grid's routed top also holds 4,173 more buffers than the 5.4 um build after global
route (``scripts/new_buffers.tcl`` against the clock stage's DEF: 7,564 against 3,391). None is on
a clock net. They are hold buffers: 5,083 of them (2,148 in the 5.4 um build) pad the scan inputs
of 1,356 of the reduction's capture registers (904), 662 (115) pad inputs of u_weight_gen. The
deeper capture tree put those registers later than the lanes that shift into them.

Attempts
--------

Each attempt was built from the release build's placement with ``make jsa-eco`` in a folder of its
own (the clock stage onward, ``THREADS=8``), extracted by the sign-off command and traced with the
tiles as their timing view. Skew is over the top's flops and the tiles' flops, the latter taken as
each tile pin plus the release tile's 171.3 to 212.5 ps. Setup and hold are the top's own worst
paths at SS and FF, which the same reading gave as the sign-off command did on the release layout.

.. list-table::
   :header-rows: 1
   :widths: 32 11 13 9 9 9 9 8

   * - Attempt
     - Latest flop, SS (ps)
     - Tile pins, SS (ps)
     - Skew (ps)
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Latest, FF (ps)
     - Flow setup (ps)
   * - Release 1.0
     - 587.8
     - 338.2 to 362.6
     - 76.4
     - +42.7
     - +8.1
     - 428.6
     - +44.7
   * - 1. Balance each group's latest flop
     - 572.8
     - 319.6 to 344.2
     - 95.1
     - +8.2
     - +10.7
     - 420.6
     - +6.1
   * - 2. As 1, idle taps removed, one-gate nets unbuilt
     - 570.3
     - 303.7 to 341.0
     - 103.7
     - +41.0
     - +10.3
     - 420.2
     - +22.0
   * - 3. As 2, SRAM leaf nets out of the balance, trunk at twice the spacing
     - 557.7
     - 304.9 to 325.8
     - 81.5
     - +5.2
     - +9.2
     - 410.1
     - +11.9
   * - 4. As 3, SLVT delay cells
     - 555.0
     - 313.3 to 328.3
     - 70.4
     - -2.5
     - +7.1
     - 407.3
     - +3.4
   * - 5. As 4, ECO repairs setup to 25 ps, cuts extracted with resistance
     - 554.9
     - 313.3 to 328.3
     - 70.3
     - +16.0
     - +7.1
     - 407.2
     - +27.1
   * - 6. As 5, ECO repairs setup to 40 ps
     - 555.3
     - 313.3 to 328.3
     - 70.4
     - +29.7
     - +7.1
     - 407.7
     - +42.9

- Attempt 1 balances every group by its latest flop, and a tile by its pin plus 212 ps, the latest
  pin to flop delay in the release's flat timing. The latest flop still sat in gates_0, 14.6 ps
  after the balance's estimate, and registers_1 came 80 ps early: one of its flops stands on the
  leaf net of three SRAM clock pins, which the ECO later gives buffers of their own, and that flop
  set the group's latest arrival in the estimate.
- Attempt 2 takes out the trunk buffers that drive nothing (two taps of the east column, whose
  channel has no tile, and two register roots), and leaves a gate net with one clock gate to the
  trunk's own buffer. The capture gate's group came 18.5 ps earlier in the estimate and was no
  longer the latest.
- A trial that moved each side arm midway between its two columns made every tile pin 6 to 18 ps
  later in the clock stage's estimate, because the middle net grew longer. It was not routed.
- Attempt 3 leaves the flops on SRAM leaf nets out of the balance and gives the trunk a rule of
  twice the spacing on M6 and M7. The router keeps that rule: the west column's coupling fell from
  17.1 to 9.2 fF and its wire delay from 42.8 to 36.3 ps, and the tile pins came 14 to 15 ps
  earlier. The tiles of the second and fourth columns then stood 20 ps before the latest group
  with no stage small enough to add, and the block's skew reached 81.5 ps.
- Attempt 4 adds BUFx24 and BUFx12f SLVT, whose steps are 10 to 15 ps, to the delay cells. Every
  tile group then lies within a stage of the latest.
- The stream inputs are counted from the register nearest the block's mean arrival, and in
  attempts 3 and 4 their setup fell to +5 and -2.5 ps: their paths carry about 150 ps of hold
  buffers from FF, and the flow's timing read them 10 to 13 ps better than the sign-off's
  extraction. Attempts 5 and 6 repair setup in the ECO to a margin (25, then 40 ps), which the
  repair met in two rounds by sizing and rebuffering the input paths.

Attempt 6 is the flow of commit ``44b07eb``. A second build of that commit from the release
placement gave the same placed, clock-stage, routed and final DEF as attempt 6, and the release
run of ``runs/release-1.1.rst`` built it again from an empty folder.

Not done
--------

- The capture gate's tree is still built by the tree builder alone, and its depth follows the
  placement (five or six levels here). With the balance on the latest flop it no longer sets the
  target, but a deeper tree would again.
- The clock stage still balances on placement estimates, which read the west column's groups
  up to 15 ps early before the trunk took its spacing rule and 1.4 ps early after it. No balance
  on routed parasitics was tried.
- The 10 to 13 ps by which the flow's extraction reads the stream inputs better than the sign-off
  command's was not traced further than the reference register, whose clock the two read 23 ps
  apart on attempt 5.
