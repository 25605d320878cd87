make signoff with the denser M6 grid
====================================

``make signoff SIGNOFF_JOBS=6`` in a fresh clone of commit ``2b6340f``, with ``build`` an empty
folder of the clone. It built both levels from the RTL to GDS and hand-off views, ran the
sign-off command on the tile and then on the top, and ran ``make own-checks`` on their outputs.
While the top's run was going, the clone was fast-forwarded to ``9e80b0e``, which changes only
``runs/signoff.csv`` (the top's figures of this layout, written by a partial run with
``--record`` on a second build whose routed top equals this one to the byte). The command's
output and the times are in section Verdicts.

Verdicts
--------

The hand-off took 7 minutes from the empty build folder, the tile's run 20 and the top's 126
(00:21 to 02:54 UTC on 27 December 2026); the whole make target took 168 minutes, and ended with exit 0.

::

    jsa_tile: SIGNOFF PASS jsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    jsa: SIGNOFF OPEN jsa (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The top's record check found its 18 figures within 2% of ``runs/signoff.csv``. Its one open
item is the 'tool:' row of its mutants:

::

    OPEN  mutants      1 of 2 items passed, 1644 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large

The IR check passed on both rails:

::

    PASS  ir           2 of 2 items passed, 4999 s
    VDD: Worstcase voltage: 6.91e-01 V, Percentage drop: 1.26 %   (8.85 mV, tile r0_c1)
    VSS: Worstcase voltage: 9.42e-03 V, Percentage drop: 1.35 %   (9.42 mV, tile r2_c1)

(The second and third lines are from ``build/signoff/jsa/ir/VDD.log`` and ``VSS.log``; the worst
node's tile from the voltage files.)

The change
----------

Commit ``30d8305`` sets the top's M6 straps every 2.7 um in place of 5.4 um, at the same width
(0.288 um). Nothing else in the flow, the constraints or the RTL changed since ``a7cfde8``
(``make-signoff-three-lanes.rst``), and the tile's layout is the same to the byte.

The top's drop in that run was worst on the M5 pin straps of a tile, at mid-height of the pin
(VSS: tile r1_c1, 194.48 um, 236.52 um). In the analysis's current file, the largest currents
near that node run in the pin's M5 segments from the node to the nearest VSS M6 straps, 2.7 um
above and below it (0.8 mA each), and on through the V5 cuts into M6 and M7. The pin is 0.12 um
of M5 (0.463 ohm a square in the analysis), so we took those segments as the part of the path
that a denser M6 shortens. With the M6 straps every 2.7 um each pin takes a via twice as often:
33,711 V5 cuts onto the tiles against 16,842, 52 fewer than twice, at the north edge of tile
row 3.

Before the whole run, a partial run (``--only power,ir``) judged the change. A run with
``--only`` counts the tiles at 0 mW (the whole run reads each tile's power from the tile's own
run), so the partial runs were given a scratch entry ``power.macro_mw.jsa_tile = 14.989`` that
is not committed. The same partial run on the layout of ``a7cfde8`` gave 1.96% on VDD and
2.01% on VSS, as that commit's whole run had, so the stand-in counts as the whole run does.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - VDD
     - VSS
     - Top power
   * - Whole run, ``a7cfde8`` (M6 every 5.4 um)
     - 1.96%
     - 2.006%
     - 288.5 mW
   * - Partial run, layout of ``a7cfde8``, scratch tile power
     - 1.96%
     - 2.01%
     - 288 mW
   * - Partial run, M6 every 2.7 um, scratch tile power
     - 1.26%
     - 1.35%
     - 289 mW
   * - Whole run, ``2b6340f`` (this run)
     - 1.26%
     - 1.35%
     - 288.8 mW

The cost falls on the top's signal routing, which uses M6 for its long wires. The flow added
7,564 cells at global route, against 2,304 on the layout of ``a7cfde8``, most of them buffers: the routed top holds 2,008 more BUFx2, 1,178 more BUFx6f and 424 more BUFx12f,
and larger scan flops (SDFHx2 to SDFHx4) in place of 686 SDFHx1. The top's own cell area rose
from 7,028 to 7,719 um2 in the flow's report. We did not trace which nets took the buffers. At
global route the flow's setup slack was -34.8 ps (+2.1 ps before); after detailed routing it is
+44.7 ps, and the sign-off command's +42.7 ps.

Sign-off figures
----------------

From each level's ``report.json``. Times at SS unless named. Slack is the worst over func and
shift. The tile's figures equal those of ``make-signoff-three-lanes.rst`` but for its mutants.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - jsa_tile
     - jsa
   * - Setup slack, SS
     - +32.5 ps
     - +42.7 ps (``u_stream_in.round_columns[5]`` to the ce_in pin of heights SRAM 1)
   * - Hold slack, FF
     - +11.0 ps
     - +8.1 ps (``u_operand_bus.g_column[0].data[112]`` to the scan input of
       ``launch_data[63]``)
   * - Static IR drop (limit)
     - 0.22% VSS, 0.22% VDD (1.0%)
     - 1.26% VDD, 1.35% VSS (2.0%)
   * - Power, workload at TT
     - 14.99 mW
     - 288.8 mW, 279.4 mW of it in the tiles and SRAMs
   * - Clock pin slew (limit 60 ps)
     - 37.5 ps
     - 36.4 ps
   * - Port skew, clk, SS, TT and FF (limit 47.2 ps in func)
     - 10.6 ps at SS
     - 15.1, 16.1, 17.8 ps
   * - Mean arrival at the port registers, clk, SS, TT and FF
     - 172.7, 128.5, 103.7 ps
     - 518.5, 423.5, 372.8 ps
   * - Cell area, utilisation
     - 5,643.3 um2, 63.6%
     - 7,722.2 um2 of the top's own cells, 67.3%
   * - Wire length
     - 221,198 um
     - 1,110,955 um
   * - Lines, branches covered
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
     - 25 of 30 (open), 17 of 20

The mean arrival at the top's clk port registers is 21 ps later at SS than in the run of
``a7cfde8`` (497.2 ps); the port budgets count from it.

Own checks
----------

From ``build/own_checks`` of the same run: all six passed (flat_timing, clock_tree, cell_share,
slices, scan_shift, four_state). The two modes gave the same clock figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Flat setup slack, func and shift
     - +32.5 ps, +2,421.3 ps
     - +218.6 ps, +2,649.2 ps
   * - Flat hold slack, func and shift
     - +17.7 ps
     - +8.1 ps
   * - Flat, at the inputs, setup and hold
     - +48.4 ps, +42.1 ps
     - +218.6 ps, +13.4 ps
   * - clk port to flop (limit 595 ps)
     - 511.4 to 587.8 ps
     - 356.8 to 428.6 ps
   * - Skew across the block (limit 100 ps)
     - 76.4 ps
     - 71.8 ps
   * - Tile clk pins
     - 339.4 to 363.9 ps
     - 252.7 to 276.3 ps
   * - Tile pin to flop (limit 350 ps), skew (limit 80 ps)
     - 171.2 to 212.5 ps, 31.1 ps
     - 101.5 to 124.6 ps, 20.5 ps
   * - cfg_clk port to flop
     - 72.0 to 73.4 ps
     - 44.3 to 46.1 ps

- cell_share: SLVT 8.0% of the tile's cells and 7.7% of the top's 59,289 (limit 25%).
- slices: 2,126 sliced registers, the furthest 0.000 um from its site.
- scan_shift: every chain of both levels repeated its input after exactly its length.
- four_state: no control output of either level unknown in 600 cycles after reset.

The clock came out later than on the layout of ``a7cfde8``: the tiles' clk pins at 339.4 to
363.9 ps at SS against 315.8 to 339.5 ps, and the latest flop at 587.8 ps against 567.5 ps,
7.2 ps inside the limit of 595 ps. The trunk runs on M6 and M7, where the denser M6 straps now
take twice the tracks. The specification's budget gives the trunk 340 ps to the tile pins, so
the trunk is over its own budget by up to 24 ps while the block's latency still meets its
limit; the tile's tree and the skew are within theirs. We did not rebuild the trunk in this run.

A trial after this run, in a work tree of ``8da7b22``, kept the core grid's M6 at 5.4 um and gave
each row of tiles a macro grid of its own with M6 every 2.7 um over the tiles only (26,981 V5
cuts in the floorplan, against 33,710 with the committed grid and 16,841 before), and ran the
top's flow to GDS at 4 threads. The flow's own report put the latest top flop 571.7 ps and tile
r2_c0's clk pin 300.2 ps after the clk port, against 573.9 and 297.5 ps for the committed grid
and 552.7 and 272.9 ps on the layout of ``a7cfde8``; setup came out at +17.1 ps and the top's
cell area at 7,732 um2. Keeping the channels' M6 as it was did not bring the latency back, so
the tracks that the straps take in the channels are not the cause. The trial's IR was not run, and nothing
of it is committed; the cause of the later trunk is not found.

What this run does not show
---------------------------

- The top is not signed off: its mutants stay one under their bar, as a 'tool:' row of
  ``signoff/pending`` (``three-lane-layouts.rst``, section Mutants; ``formal/mutants/README.rst``).
- The drop figures rest on the SRAMs' power as ``signoff/jsa.toml`` states it and on the bump
  plan of ``scripts/bumps.py``; the analysis is static.
- The SRAMs have only a typical view, so every path that touches them is an estimate at SS
  and FF (the sign-off command notes this).
- asap7 has no LVS deck: the sign-off command traced the GDS's metal and vias to the cells'
  pins and extracted no device.
