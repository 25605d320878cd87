make signoff from a clean checkout
==================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone of commit ``efbd7b1``, with ``build``
a link to an empty cache folder. It built both levels from the RTL to GDS and hand-off views, ran
the sign-off command on the tile and then on the top, and ran ``make own-checks`` on their
outputs. It took 138.5 minutes (the top's sign-off run 106 minutes of it) and ended with exit 0:

::

    PASS flat_timing
    PASS clock_tree
    PASS cell_share
    PASS slices
    PASS scan_shift
    PASS four_state
    6 passed, 0 failed
    jsa_tile: SIGNOFF PASS jsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    jsa: SIGNOFF PASS jsa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compares a run's figures with ``runs/signoff.csv``. That file held the top's
figures of an older layout, so a partial run with ``--record`` (bench, size, placement, routing,
power, slack, exceptions, constrained) wrote the figures of this layout from a second build of
the same commit, which commit ``07b9468`` holds. While the top's run was going, the clone was
fast-forwarded from ``efbd7b1`` to ``07b9468``, which changes ``runs/signoff.csv`` alone, and the
run's record check then found all 18 figures within 2% of it. The two builds gave the same
figures to every digit that the sign-off command prints.

Sign-off figures
----------------

From each level's ``report.json``. Times at SS unless named; slack is the worst over func and
shift.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - jsa_tile
     - jsa
   * - Setup slack, SS
     - +24.7 ps (``b_q[15]`` to ``u_mult.sum_q[26]``)
     - +13.2 ps (``s_axis_tdata[10]`` to ``u_stream_in.entry_data[138]``)
   * - Hold slack, FF
     - +6.0 ps (``op_data[6]`` to ``op_data_q[6]``)
     - +7.7 ps (``u_stream_in.value_data[115]`` to an SRAM's ``wd_in[115]``)
   * - Static IR drop (limit)
     - 0.29% VSS, 0.24% VDD (1.0%)
     - 1.54% VDD, 1.62% VSS (2.0%)
   * - Power, workload at TT
     - 10.08 mW
     - 208.7 mW
   * - Clock pin slew at TT (limit 60 ps)
     - 34.1 ps
     - 33.7 ps
   * - Port skew at SS, clk
     - 16.2 ps
     - 16.5 ps (limit 47.2)
   * - Cell area, utilisation
     - 3,859.2 um2, 65.0%
     - 7,225.5 um2 of the top's own cells
   * - Lines, branches covered
     - 100%, 100%
     - 100% (886), 100% (333)
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 26 of 30, 19 of 20

Own checks
----------

From ``build/own_checks`` of the same run. Flat timing links both levels' sign-off netlists with
each tile copy's sign-off parasitics at its instance path.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Flat setup slack, func and shift
     - +16.6 ps, +1,952.8 ps
     - +207.2 ps, +2,413.7 ps
   * - Flat hold slack, both modes
     - +18.5 ps
     - +7.7 ps
   * - clk port to flop (limit 595 ps)
     - 491.7 to 572.8 ps
     - 320.7 to 390.6 ps
   * - Skew across the block (limit 100 ps)
     - 81.2 ps
     - 69.9 ps
   * - Tile clk pins
     - 335.5 to 361.7 ps
     - 228.7 to 252.6 ps
   * - Tile pin to flop (limit 350 ps), skew (limit 80 ps)
     - at most 196.3 ps, 39.9 ps
     - at most 120.6 ps, 27.3 ps
   * - cfg_clk port to flop
     - 212.1 to 214.6 ps
     - 145.9 to 147.6 ps

- cell_share: SLVT 4.2% of the tile's 23,762 cells (64.4% utilization) and 5.4% of the top's
  54,074 (limit 25%).
- slices: 1,996 sliced registers, the furthest 0.000 um from its site.
- scan_shift: every chain of both levels repeated its input after exactly its length (top
  chains 0 to 15 of 4,856 to 4,860 flops through the tiles, 16 to 18 of 2,277, 2,277 and 2,276,
  chain 19 of 87 on cfg_clk).
- four_state: no control output of either level unknown in 600 cycles after reset.

What this run does not show
---------------------------

- The figures hold for this layout only. Timing is close at both levels: +13.2 ps of setup at
  the top's stream inputs, +6.0 ps of hold in the tile at FF.
- The SRAMs have only a typical view, so every path that touches them is an estimate at SS
  and FF (the sign-off command notes this).
- asap7 has no LVS deck: the sign-off command traced the GDS's metal and vias to the cells'
  pins and extracted no device.
