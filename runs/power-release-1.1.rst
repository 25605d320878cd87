Where release 1.1's power and padding go
========================================

Release 1.1 (commit 7a5e38d) draws 288.6 mW at TT in the sign-off's workload, and that run counts
each tile at its bench figure of 14.99 mW. This record measures the tile with the activity it
really sees in the block, breaks both levels down by unit and kind, and counts the padding on the
top's scan inputs. Every figure below was measured on release 1.1's layouts and sign-off outputs.

Method
------

The tile's in-block activity comes from the top's own workload (``tb/jsa_tb.sv``, ``test=workload``,
seed 1, 943 ps, 88,799 cycles). ``power/tile_trace.sv`` records every tile's pins each cycle of the
RTL run, and ``power/tile_replay_tb.sv`` drives the routed tile's netlist from one tile's record,
with the kit's cell models, checking the tile's results against the recorded ones each cycle. The
replay was seen to fail on a record with one operand bit changed (19,921 mismatches), and all
sixteen replays passed with none.

The power engine is the sign-off's: OpenSTA inside openroad, with the TT libraries of all three
flavours, the tile's DEF, the sign-off's TT parasitics and the tile's SDC. The simulator's SAIF
holds the tile's nets, and ``scripts/power_report.tcl`` gives each net's counts to every pin on it
(147,841 of 150,565 pins; the 2,724 left are not annotated and were not traced further). The same
method on the tile bench's own workload gives 14.994 mW against the sign-off's 14.99 mW, and
agrees in every group to 0.01 mW.

::

    make power-trace                 # the top's RTL run with every tile's pins recorded
    make power-tile-all -j 4         # sixteen replays and the bench run, 33 minutes
    make power-tile-block POWER_TILE_NETLIST=... POWER_TILE_DEF=... POWER_TILE_SPEF=...
    make own-padding                 # the top's scan padding, repair buffers and own cells

The activity comes from runs without cell delays, so glitch power is left out, as it is in the
sign-off's figure. The partial-product trees of the multipliers and the fold's adders would glitch
most, so the multiplier and fold rows below are lower bounds.

Tile, bench against block
-------------------------

All sixteen tiles carry the same column data and differ only in op_select and results: each sees
5,668 operations, 3,748 of them its own. Tile r0_c0 is taken as the busiest (first by name among
equals). In the block the tiles draw 13.197 to 13.320 mW, 11 to 12% under the bench figure, because
the lanes are busy 89% of the cycles of a round in both runs.

.. list-table:: Tile power by unit, mW (block: r0_c0, range over the sixteen in brackets)
   :header-rows: 1

   * - Unit
     - Bench
     - Block
   * - Multipliers (three lanes)
     - 6.317
     - 5.764 (5.76 to 5.81)
   * - Accumulators
     - 1.140
     - 1.062
   * - Folds
     - 2.581
     - 2.420 (2.42 to 2.47)
   * - Walk state
     - 0.226
     - 0.123
   * - Control
     - 1.399
     - 1.003
   * - Pin registers
     - 0.294
     - 0.170
   * - Clock network (buffers and gates)
     - 1.615
     - 1.613
   * - Repair and hold buffers
     - 1.420
     - 1.040
   * - Total
     - 14.994
     - 13.197 (13.197 to 13.320)

By kind the block's tile draws 7.64 mW internal, 5.51 mW switching and 0.050 mW leakage (bench
8.72, 6.22, 0.050), and by flavour 4.02 mW LVT, 8.03 mW RVT and 1.14 mW SLVT (bench 4.32, 9.42,
1.26). The flops draw 4.48 mW, of which 2.98 mW is their clock pins alone (each flop's internal
power with its data, scan and output pins at zero activity). Repair and hold buffers are almost
all setup rebuffers (3,278 cells, 1.00 mW); the 1,811 hold buffers draw 0.031 mW.

.. list-table:: Tile flops in the block (r0_c0)
   :header-rows: 1

   * - Unit
     - Flops
     - Clocked every cycle
     - Of those, never changed
     - Edges at which they held
   * - Multipliers
     - 744
     - 100%
     - 2.8%
     - 68.4%
   * - Accumulators
     - 231
     - 100%
     - 2.6%
     - 73.1%
   * - Folds
     - 678
     - 100%
     - 10.2%
     - 76.7%
   * - Walk state
     - 2,216
     - 0%
     -
     -
   * - Control
     - 1,879
     - 34%
     - 8.9%
     - 95.1%
   * - Pin registers
     - 132
     - 100%
     - 0%
     - 96.9% (bench 50.5%)
   * - All
     - 5,880
     - 41%
     - 6.3%
     - 79.8%

Top
---

The top's own cells draw 9.122 mW of the 288.6 mW. The SRAM rows of the sign-off's table hold
26.81 mW, and its tile rows 0 mW, since each tile is counted with its own run's 14.99 mW. These add
up to 275.75 mW, so the sign-off's macro figure (279.4 mW) holds 12.8 mW that the per-instance
table does not show. Its source was not traced.

.. list-table:: The top's own cells in release 1.1
   :header-rows: 1

   * - Class
     - Cells
     - um2
     - uW
   * - Clock network
     - 489
     - 125.7
     - 4,475.9
   * - Clock gates
     - 21
     - 5.8
     - 11.4
   * - Flops
     - 6,931
     - 2,558.0
     - 3,424.4
   * - Combinational logic
     - 15,428
     - 1,714.1
     - 149.6
   * - Functional hold buffers
     - 8,984
     - 772.1
     - 88.1
   * - Setup and design repair
     - 20,497
     - 1,812.6
     - 859.3
   * - Port buffers
     - 384
     - 32.1
     - 89.9
   * - Scan padding
     - 2,812
     - 234.7
     - 23.0
   * - Total
     - 55,546
     - 7,255.0
     - 9,122

The area is the LEF size of every instance but tiles, SRAMs, fill and tap cells, with the 66 tie
cells (2.89 um2). It reproduces the 7,255.04 um2 of the sign-off. By flavour the own cells are
506 um2 LVT, 6,205 um2 RVT and 544 um2 SLVT, and the SLVT cells draw 4.12 mW, most of it in the
clock trunk and register trees.

Scan padding counts every buffer, inverter and delay cell on the walk from a scan flop's scan
input back to its chain predecessor in the final netlist, whichever stage added it. In release 1.1
1,575 of the 6,917 scan inputs are padded, by 2,812 cells (2,299 serve scan inputs alone and 513
are shared with functional loads). By receiving module: u_reduce 508 inputs and 1,086 cells,
u_weight_gen 531 and 745, u_operand_bus 100 and 321, u_stream_in 126 and 199. By stage: placement
493 (repair's rebuffers on the chains' nets), clock 1,417, route 855, ECO 37, synthesis 10. By
name: 2,267 hold buffers, 393 rebuffers, 121 slew and load buffers.

The other repair buffers by class: 8,984 functional hold buffers (5,493 into flop data, 2,914 into
tile and SRAM pins, 573 into logic, 4 into scan outputs), 18,694 setup rebuffers, 1,323 slew,
load and fan-out buffers, 480 long-wire buffers, and 384 port buffers.

Block power both ways
---------------------

* The sign-off's figure: 288.6 mW, with sixteen tiles at their bench figure of 14.99 mW.
* Sixteen tiles in the block (212.5 mW, 13.197 to 13.320 mW each), the top's own cells
  (9.1 mW) and the SRAMs (26.8 mW): 248.5 mW.

The die's four blocks then draw 1,154 mW by the sign-off's figure and 994 mW with the tiles'
in-block power.

What the design could avoid
---------------------------

1. The folds, 2.42 mW in the block. Each lane's fold takes acc_q every cycle, but its result is
   read once a job, one cycle in about nine. Its 678 flops hold 77% of their edges, and their
   clock pins alone draw 0.82 mW.
2. Flops on the free clock that hold their value. The control's 639 ungated flops hold 95% of
   their edges, with 0.79 mW at their clock pins of their 0.88 mW: the result tags (0.26 mW), the
   read selects (0.18 mW), the start selects (0.12 mW) and the start values (0.11 mW). The pin
   registers hold 97% of their edges in the block, with 0.16 mW of their 0.17 mW at the clock pins.
3. The clock network, 1.61 mW in the tile and 4.48 mW of the top's 9.12 mW. Nothing ahead of the
   lanes is gated, so the tile's tree draws the same in the block as on the bench.

At the top, the scan padding (2,812 cells, 235 um2) is the one avoidable class of area: it comes
from chains stitched by location before the clock tree exists, which cross between branches of
the tree, where the derates leave the clock paths apart.
