Three-lane layouts
==================

The tile at L = 3 (commit ``9eb9e6f`` and its flow at ``c728557``) and the top built on it. Timing
is the flow's own at SS unless a sign-off run is named.

Tile
----

The first placement missed by 34.3 ps, on the accumulators' carry-propagate adds (start flag to
``acc_q``, 26 cells deep) and a fold's last add, as in the two-lane tile. Repair after the clock
tree met them, and the routed tile came out at +14.1 ps setup and +12.2 ps hold with no routing
violation. The sign-off command passed every check on it except ``record``, whose figures were
still those of the two-lane tile (signoff run of ``build/l3/jsa_tile``, 26 passed, 28 minutes).

================================  ==========  ==========
Figure                            L = 2       L = 3
================================  ==========  ==========
Cells at synthesis                18,954      31,501
Die (um)                          56.86 x     69.82 x
                                  111.78      137.70
Setup, sign-off at SS (ps)        +24.7       +18.0
Hold, sign-off at FF (ps)         +6.0        +11.8
Power, workload at TT (mW)        10.08       14.97
Clock pin to flop, own timing     161 to 202  177 to 209
at SS (ps)
================================  ==========  ==========

The mutation run then found lane 2's start-value select and the tile sum's unused lane inputs
unreachable (``d5ac4c9``). Synthesis drops 1,039 cells with them, and the tile was laid out
again.

Top
---

The first top on the three-lane tile (``c728557``) missed by 397 ps after the clock tree. Nearly
every failing path ran from ``scan_en`` to a flop of the register port on cfg_clk:

::

   0.0  563.6 v input external delay
   ...  (23 repair buffers)
        1307.1   data arrival time
         943.0   max_delay
        -397.1   slack (VIOLATED)

The layout mode timed ``scan_en`` from the clock's mean arrival (564 ps), while the crossing's
bound into cfg_clk, which ignores clock latency, left only 943 ps from the pin; in the two-lane
top that arrival was 90 ps earlier and the path met. The enable now counts from the clock edge
at its pin, with no hold check, since the sign-off modes hold it constant (``a358a10``).

The clock's latest group, which every other group is delayed to meet, sat at 552.8 ps in the
flow's estimate against 498 ps in the two-lane top. A measurement of the trunk showed each
BUFx24 stage at 27 to 38 ps of cell delay and 22 to 26 ps of wire, the tiles' pins at about
310 ps, and the big register trees (2,586 flops in the east strip, 1,815 and 1,542 in the west
strip) about 190 ps below their root. Three changes followed (``f444cb2``):

========================================  ====================
Step                                      Latest group (ps)
========================================  ====================
Stock trunk, three-lane top               552.8
SLVT trunk buffers                        519.8
Register roots from the column stage,     491.3
SLVT register trees
With the register port region and input   498.8
buffers (``6ab5323``)
========================================  ====================

The tiles' offset in the balance became 194 ps, the three-lane tile's mean late arrival less
the 9 ps that it gained over the two-lane tile. Every tile group still takes one or two delay
stages to meet the register trees.

The layout of ``6ab5323`` routed with no violation and ended at +15.9 ps setup and +10.1 ps hold
after the ECO. No input was left without its port buffer, and the ECO added none. The ECO's
SRAM clock buffers still move up to 71 um to a free place (DPL-9537).

A sign-off run of an earlier layout (work tree of ``c728557`` with the changes above) passed
design, equivalence, RTL, bench and coverage, and every setup and hold check in both modes at
all corners (slack 30 of 30), and failed gatesim and mutants. Every gate-level run stopped at
1 ns on the tile's new check of continued jobs, whose pipeline a random start had left set
(fixed in ``2f56306``). The top's mutants caught 21 of 30 against the bar of 26 with the bench of
that commit. The run was stopped after mutants, so its other checks were not read.

Other lane counts
-----------------

L = 1 and L = 2 stay legal settings. Each ran the tile bench once, in a copy of commit
``d5ac4c9`` with only ``LANES`` changed in ``jsa_pkg`` (``signoff run signoff/jsa_tile.toml --only
lock,design,bench``; lock is not applicable in such a copy):

===  =======================  ========================  ===========================
L    ``STEP_CYCLES``          ``PAIR_CYCLES``           Tile bench
===  =======================  ========================  ===========================
1    256                      7,210                     design 14 of 14, bench 8 of 8
2    128                      3,610                     design 14 of 14, bench 8 of 8
===  =======================  ========================  ===========================

The bench holds its own table of these lengths and fails when the package disagrees. Before
``d5ac4c9`` every L = 1 run failed: the run-length compare was five bits wide, so 32 units read
as 0 and no lane issued.

Clock latency of the register trees
-----------------------------------

Flat timing of the layout of ``d8bd54e`` reads the west strip's south register tree at up to
608.8 ps (``own-checks.rst``, section Three lanes). The clock stage's balance had brought every
group's mean to the latest group's 498.6 ps in its placement estimate. The same estimate, read
again on the stage's output database, gives the register groups' means at 544.5 to 563.4 ps and
the small channel groups at 496.7 to 513.6 ps. So about 50 to 65 ps come on after the balance,
within the clock stage (legalisation, repair), and the flow's extraction and the sign-off's add
more. The tree's buffers stay inside the regions of their registers. A trial in which the clock
stage's setup repair changed only the cells of failing paths (``repair_timing -few_cells``) left
the groups' means where they were (563.7 ps against 563.4 ps for the largest), so the repair's
resizing is not the cause.

We then traced one late register's clock path stage by stage in three sessions: the clock stage
itself, a new session on its output database, and the routed top with the flow's extraction.
Below the trunk the three agree. The trunk does not: the clock stage reached the register root
of the west strip's south tap at 222.3 ps, a new session at 269.5 ps and the routed top at
281.7 ps, and the column stage's wire down to that tap took 17.2 ps against 52.7 ps routed. The
trunk nets carried a rule of twice the width and spacing on M6 and M7, which the clock stage's
estimate priced. The router keeps M6 and M7 wires at their least width where the cuts below
would have to be as wide (its log counts 4,705 um of such wire on 74 nets), and each segment of
the routed trunk was drawn at the default width. The balance therefore ran 50 to 65 ps early for the register
trees and 40 to 60 ps early for the tiles' pins. Dropping the rule and nothing else moved the
clock stage's figures by that much: the tiles' pins of the first tap from 277.0 to 339.7 ps,
against 306 to 344 ps routed.

The same trace showed the second cause. The latest register, ``u_weight_gen.zr_hold[68]``, sat
behind a clock gate that hung from a leaf of the register tree, so it paid two trees: 586.5 ps
against 495.4 ps for the earliest register of the same tree. Each tap now has a gate net beside
its register root, driven from the column stage, which feeds the clock gates nearest it
(``flow/jsa/clock.tcl``). The trunk nets are also routed first, each within a fifth of its
span, and the small channel groups may take eight delay stages instead of six.

Results of the routed top of commit ``669c103`` (flow extraction, and flat timing with the
tile's sign-off parasitics):

=====================================  ======================  ======================
Figure                                 ``d8bd54e``             ``669c103``
=====================================  ======================  ======================
Latest group in the balance            498.6 ps                537.4 ps
Tiles' clock pins, routed              316.1 to 367.8 ps       303.2 to 324.9 ps
Top's flops, routed                    495.4 to 586.5 ps       494.1 to 552.7 ps
clk port to flop, flat, SS             505.8 to 608.8 ps       475.7 to 552.8 ps
Skew, flat, SS and FF                  103.1 and 110.5 ps      77.1 and 78.7 ps
Setup SS, hold FF (flow)               +1.4 ps, +10.0 ps       +36.2 ps, +10.0 ps
Flat setup SS, hold FF                 -3.6 ps, +7.2 ps        +32.5 ps, +10.1 ps
=====================================  ======================  ======================

The flat figures of ``d8bd54e`` are from the sign-off's parasitics, those of ``669c103`` from the
flow's (``make own-flat`` pointed at ``build/jsa/final.spef``, func only); the sign-off run of
``a7cfde8`` gives the latter's final figures. The ECO added 195 hold buffers and its SRAM clock
buffers still move up to 82.7 um to a free place.
