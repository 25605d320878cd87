Power and area attempts after release 1.1
=========================================

Each attempt below was routed and judged on its own layout. A tile attempt is judged by the
sign-off's extraction at TT and the in-block activity of tile r0_c0 in the top's workload
(``make power-tile-block``, runs/power-release-1.1.rst), beside its bench figure; a top attempt by
the routed flow database and ``make own-padding``. Timing figures are the flow's own at SS (setup)
and FF (hold). The kept attempts are T4 and E, built from commit 98d835b.

Tile
----

The tile's latency is its clock pin to its latest flop at SS, with the SDC's driving cell on the
pin (``views/jsa_tile_clock.txt``). The tile's budget is 215 ps.

.. list-table:: Tile attempts
   :header-rows: 1

   * - Attempt
     - Block r0_c0 (mW)
     - Bench (mW)
     - Setup / hold (ps)
     - Cells
     - Latency (ps)
   * - Release 1.1
     - 13.197
     - 14.994
     - +26.9 / +11.1
     - 36,239
     - 207.1
   * - L: lane and pin gates alone, chains and repair of 1.1
     - 11.925
     - not run
     - +22.4 / +11.6
     - 35,856
     - not measured
   * - T1: chains re-stitched along the tree, power recovery, RTL of 1.1
     - 13.099
     - not run
     - +31.2 / +12.5
     - 35,657
     - not measured
   * - T2: T1 with the lane and pin gates
     - 11.906
     - 13.266
     - +30.7 / +12.5
     - 35,258
     - 213.8
   * - T3: T2 with the start and result-tag gates
     - 11.535
     - 12.966
     - +31.0 / +13.2
     - 34,486
     - 224.0
   * - T4: T3 with an SLVT clock tree (kept)
     - 11.566
     - 12.915
     - +30.7 / +13.2
     - 34,261
     - 193.5

T1 and L show that the re-stitched chains and the recovery save little power in the tile (0.10 mW
alone, 0.02 mW beside the gates): its 1,811
hold buffers drew 0.031 mW in the block, since their inputs switch only as often as the flops
before them. The recovery took setup from +26.9 to +19.7 ps before the routed repair was given a
30 ps margin (+31.2 ps after it). The gates carry the saving. In T2 the folds fell from 2.42 to
1.44 mW and the pin registers from 0.17 to 0.02 mW; the lanes' operand, multiplier and
accumulator gates are open 81 to 89% of the cycles of a round, so the multipliers fell only from
5.76 to 5.58 mW. T3's start and tag gates took a further 0.37 mW, but their 33 gates gave the tree
a seventh level and put the latest flop 9 ps over the budget. T4 builds the tree of SLVT buffers,
which brings it to 193.5 ps for 0.03 mW of leakage. T4 draws 12.4% less than release 1.1 in the
block and 13.9% less on the bench.

Top
---

.. list-table:: Top attempts
   :header-rows: 1

   * - Attempt
     - Scan padding (cells, um2)
     - Own cell area (um2)
     - Setup / hold (ps)
   * - Release 1.1
     - 2,812, 234.7
     - 7,255.0
     - +42.9 / +10.0
   * - A: chains along the tree, latest branch first, dealt in turn
     - 300, 29.3
     - 7,292.2
     - +40.9 / +10.5
   * - B: nearest branch within 5 ps of the latest left
     - 241, 23.4
     - 7,408.8
     - +41.5 / +10.1
   * - C: B with the power recovery at global route
     - 242, 18.9
     - 6,666.3
     - +41.5 / +10.2
   * - D: C on tile T2, balanced by its latency of 213.8 ps
     - 332, 23.1
     - 6,231.3
     - +40.7 / +10.2
   * - E: C on tile T4, balanced by its latency of 193.5 ps (kept)
     - 227, 23.2
     - 7,082.6
     - +58.5 / +10.2

Before A, two orders were tried at the clock stage alone, on release 1.1's placement. Ordering
every chain by clock arrival within a window cut the clock stage's hold buffers only from 5,967 to
4,788, since the derates, not the nominal arrivals, set the hold at a scan input: two flops on
different branches differ by 5% of their unshared clock path on each side (a capture register came
55 ps after its predecessor at FF, against 5 ps nominally). Following the tree depth first left 18
hold buffers on scan-input walks at the clock stage (1,420 in release 1.1), but taking the chains
as consecutive stretches of that order put chain heads 600 um from their scan inputs and failed
the port budget by 131 ps. A deals the flops out in turn along one order, so that every chain runs
from the west scan inputs to the east scan outputs.

A and B cost area elsewhere: the repair before the recovery sized cells up for slack that they
then did not need, and the own cell area rose to 7,292 and 7,409 um2. The recovery at global route
gives that back (C). The repair results scatter by several hundred um2 between builds that differ
only in the tile's views, as D and E show: E's placement-stage rebuffers hold 1,962 um2 against
D's 1,159. E still lies 172 um2 under release 1.1. E's scan padding is 91.9% under release 1.1's
(227 cells, of them 225 on scan inputs alone).

Record runs of the kept attempts
--------------------------------

Whole sign-off runs with ``--record`` on one build of ``98d835b`` (18:01 to 21:01) confirm the
kept attempts:

::

    SIGNOFF PASS jsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL jsa (not signed off): 27 passed; failed: gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures, release 1.1 against the record runs of 98d835b
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 98d835b
   * - Tile setup / hold
     - +32.5 / +11.0 ps
     - +36.8 / +12.4 ps
   * - Tile power on its bench
     - 14.99 mW
     - 12.91 mW
   * - Tile in the block, r0_c0 (range over sixteen)
     - 13.197 (13.197 to 13.320) mW
     - 11.566 (11.566 to 11.667) mW
   * - Tile cell area
     - 5,643.3 um2
     - 5,526.3 um2
   * - Top setup / hold
     - +29.9 / +7.1 ps
     - +57.1 / +8.7 ps
   * - Top power
     - 288.6 mW
     - 255.3 mW
   * - Top own cell area
     - 7,255.0 um2
     - 7,082.6 um2
   * - Scan padding at the top
     - 2,812 cells, 234.7 um2
     - 227 cells, 23.2 um2
   * - Top SLVT cells
     - 4,547 of 55,546
     - 5,583 of 53,059

The top's gate-level check failed on every test from random start 2: a power-up pulse of the
tile's reset switched the tile RTL's checks on (mended in ``f458d90``; the same layouts then passed
20 of 20). The levels check failed because ``f458d90`` changed the tile's RTL after the tile's run.
The release run from a clean checkout runs both levels on one RTL.

