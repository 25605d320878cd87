make signoff of the three-lane block
====================================

``make signoff SIGNOFF_JOBS=6`` in a fresh clone of commit ``a7cfde8``, with ``build`` an empty
folder of the clone. It built both levels from the RTL to GDS and hand-off views (8 minutes),
ran the sign-off command on the tile and then on the top, and ran ``make own-checks`` on their
outputs. It took 158 minutes, the top's sign-off run 116 of them, and ended with exit 2 because
the top failed:

::

    PASS flat_timing
    PASS clock_tree
    PASS cell_share
    PASS slices
    PASS scan_shift
    PASS four_state
    6 passed, 0 failed
    jsa_tile: SIGNOFF PASS jsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    jsa: SIGNOFF FAIL jsa (not signed off): 28 passed; failed: ir; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The record check compares a run's figures with ``runs/signoff.csv``, whose top rows were those
of the two-lane layout. Two partial runs with ``--record`` on a second build of the same commit
(bench, size, placement, routing, power, slack, exceptions and constrained, then bench and goals)
wrote the three-lane figures, which commit ``dbce0b0`` holds. While the top's run was going, the
clone was fast-forwarded from ``a7cfde8`` to ``dbce0b0``. The commits between change records,
pictures, the text of the pending row and the own mutant proofs, and nothing that the flow reads.
The run's record check then found all 18 figures within 2%. The second build's routed top was
equal to the clone's to the byte (``final.def``).

Sign-off figures
----------------

From each level's ``report.json``. Times at SS unless named. Slack is the worst over func and
shift.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - jsa_tile
     - jsa
   * - Setup slack, SS
     - +32.5 ps (``b_q[23]`` to ``u_mult.sum_q[32]`` in lane 0)
     - +29.3 ps (``u_reduce.group_sum[0]`` to ``u_reduce.total[31]``)
   * - Hold slack, FF
     - +11.0 ps
     - +8.1 ps
   * - Static IR drop (limit)
     - 0.22% VSS, 0.22% VDD (1.0%)
     - 1.96% VDD at tile r0_c1, 2.006% VSS at tile r1_c1 (2.0%), failed
   * - Power, workload at TT
     - 14.99 mW
     - 288.5 mW, 279.4 mW of it in the tiles and SRAMs
   * - Clock pin slew (limit 60 ps)
     - 37.5 ps
     - 29.6 ps
   * - Port skew at SS, clk
     - 10.6 ps
     - 15.7 ps
   * - Mean arrival at the port registers, clk, SS, TT and FF
     - 172.7, 128.5, 103.7 ps
     - 497.2, 406.4, 358.2 ps
   * - Cell area, utilisation
     - 5,643.3 um2, 63.6%
     - 7,031.0 um2 of the top's own cells
   * - Lines, branches covered
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 27 of 30, 17 of 20
     - 25 of 30 (open), 17 of 20

The tile's mutants came out at 27 of 30 here and at 28 of 30 in the recorded run of the same
RTL and bench (``three-lane-layouts.rst``). Both pass the bar of 26; the command's proofs decide
differently when the machine is loaded.

Own checks
----------

From ``build/own_checks`` of the same run. Flat timing links both levels' sign-off netlists with
each tile copy's sign-off parasitics at its instance path. The two modes gave the same clock
figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Flat setup slack, func and shift
     - +29.3 ps, +2,416.3 ps
     - +219.7 ps, +2,647.6 ps
   * - Flat hold slack, both modes
     - +26.1 ps
     - +8.1 ps
   * - clk port to flop (limit 595 ps)
     - 487.2 to 567.5 ps
     - 336.2 to 418.5 ps
   * - Skew across the block (limit 100 ps)
     - 80.2 ps
     - 82.3 ps
   * - Tile clk pins
     - 315.8 to 339.5 ps
     - 234.6 to 263.5 ps
   * - Tile pin to flop (limit 350 ps), skew (limit 80 ps)
     - 171.5 to 204.7 ps, 31.1 ps
     - 101.5 to 122.9 ps, 20.5 ps
   * - cfg_clk port to flop
     - 72.0 to 73.4 ps
     - 44.5 to 46.1 ps

- cell_share: SLVT 8.0% of the tile's 36,320 cells and 7.0% of the top's 53,795 (limit 25%).
- slices: 2,126 sliced registers, the furthest 0.000 um from its site.
- scan_shift: every chain of both levels repeated its input after exactly its length (top
  chains 0 to 15 of 5,880 flops through the tiles, 16 to 18 of 2,277, 2,277 and 2,276, chain 19
  of 87 on cfg_clk).
- four_state: no control output of either level unknown in 600 cycles after reset.

The static drop
---------------

The top's worst drop sits at the centre of a tile of column 1 on both rails (13.7 mV on VDD,
14.0 mV on VSS). At two lanes it was 1.54% and 1.62%, with the tile's power density the same
(1.59 and 1.60 mW per 1,000 um2), so roughly half of the drop grows with the tile's size. The
path from the M8 and M9 mesh to the tile's M5 pins runs through the M6 straps (0.288 um wide at
5.4 um) and their two-cut vias onto each pin.

A first trial widened the M6 straps to 0.416 um on a copy of the floorplan. The grid generator
then removed every via between M5 and M6 (the routed DEF holds none, against 16,842 before), so
the tiles hung from nothing, and the IR check's 0.97% on VDD in that build means nothing. We
stopped that check and left the trial out.

A second trial kept the straps at 0.288 um and set them every 2.7 um instead of 5.4 um. The
vias onto the tiles' pins doubled (33,711, with 52 dropped at the north edge of tile row 3), and
the top routed with no violation at +44.7 ps of setup and +10.0 ps of hold in the flow. Its
floorplan and early checks passed (``make jsa-check jsa-early``). Its power and IR checks, run
alone, counted the tiles with no power (49 mW in all against 288.5 mW), and did so again with
the tile's sign-off output copied into that build folder, so their 0.99% is void too. The whole
run reads each tile at the 14.99 mW of the tile's own run; a partial run that also holds the
macros check is the next thing to try. This change is not committed:
it waits for a power and IR check with the tile's run beside it, and then a whole sign-off.
Commit ``30d8305`` later took the second trial, and a whole run judged it
(``make-signoff-denser-grid.rst``).

What this run does not show
---------------------------

- The top is not signed off: its VSS drop misses by 0.006 points, and its mutants miss their bar
  by one (``signoff/pending``).
- The SRAMs have only a typical view, so every path that touches them is an estimate at SS
  and FF (the sign-off command notes this).
- asap7 has no LVS deck: the sign-off command traced the GDS's metal and vias to the cells'
  pins and extracted no device.
