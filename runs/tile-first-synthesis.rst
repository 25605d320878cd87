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
L = 3, ``FAx1`` barred     31,501   5,929  4,817
=========================  =======  =====  =============

The estimate is about 27,000 cells a tile, and the locked ceiling 54,000. A third lane would add
one 31 x 31 multiplier, an accumulator and a fold, and would come nearer 27,000. We keep L = 2
because L = 3 may only be taken with the shared job queue and a measured cycle count, and the tile
as built has the data-independent split of two coefficients per lane, which only divides the 128
products of a slot step evenly for one or two lanes. L = 3 stays open as a later change.

Three lanes (commit ``9eb9e6f``)
--------------------------------

The split was then recast as runs of 11 units of four products a lane, with a cut group finished
by the next lane's partial residue (specification, section Lanes and job sequence), which keeps
the pair length free of the heights. The first synthesis at L = 3 gave the third row: 31,501
cells, 4,500 over the estimate where L = 2 was 8,200 under it, so L = 3 is the nearest lane count
and the one we build. Against L = 2 it adds 12,690 cells (+67%), 1,064 flops (+22%) and 1,756 um2
of cell area (+57%). Beside the third multiplier, accumulator and fold, each lane now has its own
48-to-1 state read port and its own weight select, and the state words take a second read port
for continued jobs. Worst slack at synthesis was +4.1 ps at SS (+8.0 ps at L = 2).

The tile's outline then follows at 58% utilization and twice as tall as wide: a core of 67.66 x
135.54 um and a die of 69.82 x 137.70 um, against 54.65 x 109.62 um and 56.81 x 111.78 um at
L = 2.

Source: ``build/l3/jsa_tile/synth.summary`` and ``floorplan.log`` of commit ``9eb9e6f``.

The top's own logic came to 22,352 cells and 6,928 registers at its first synthesis, under the
estimate of 17,000 plus the reduction tree and the locked ceiling of 34,000. An earlier version
with fifteen two-input mod-p extension adders in the reduction tree gave 37,348 cells (38,684 in
the top RTL's own trial), over the ceiling, which is why the tree adds plain sums and folds once
at its root.

Source: ``build/jsa_tile/synth.summary`` and ``build/jsa/synth.summary`` of commit ``71998d6``.
