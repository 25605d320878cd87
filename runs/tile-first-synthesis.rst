Tile first synthesis and the lane count
=======================================

The first synthesis of ``jsa_tile`` at L = 2 (SS libraries, LVT first, every register kept under
its RTL name) gave the counts below. The second row is the netlist that the flow uses, with the
weak full adder ``FAx1`` barred (see ``tile-placement-full-adder.rst``).

=========================  =======  =====  =============
Netlist                    Cells    Flops  Area (um2)
=========================  =======  =====  =============
L = 2, stock adder cells   15,616   4,865  2,682
L = 2, ``FAx1`` barred     18,811   4,865  3,061
=========================  =======  =====  =============

The estimate is about 27,000 cells a tile, and the locked ceiling 54,000. A third lane would add
one 31 x 31 multiplier, an accumulator and a fold, and would come nearer 27,000. We keep L = 2
because L = 3 may only be taken with the shared job queue and a measured cycle count, and the tile
as built has the data-independent split of two coefficients per lane, which only divides the 128
products of a slot step evenly for one or two lanes. L = 3 stays open as a later change.

The top's own logic came to 22,352 cells and 6,928 registers at its first synthesis, under the
estimate of 17,000 plus the reduction tree and the locked ceiling of 34,000. An earlier version
with fifteen two-input mod-p extension adders in the reduction tree gave 37,348 cells (38,684 in
the top RTL's own trial), over the ceiling, which is why the tree adds plain sums and folds once
at its root.

Source: ``build/jsa_tile/synth.summary`` and ``build/jsa/synth.summary`` of commit ``71998d6``.
