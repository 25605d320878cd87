Tile placement: the weak full adder
===================================

The first placements of the tile missed the 943 ps clock in the fold's accumulator loop.

================================  ===========  ==================
Run                               WNS (ps)     Cell area (um2)
================================  ===========  ==================
Stock adder cells                 -51.7        about 2,700
Same, 2% scan setup in synthesis  -70.5        about 2,700
``FAx1`` barred                   -11.8        3,497
================================  ===========  ==================

The failing paths ran through chains of ``FAx1`` cells, whose outputs reached 90 to 145 ps of
slew and took a third of the cycle. Barring that one cell made synthesis build the carry-save
rows and the carry-propagate adds from stronger cells, for 14% more area. The remaining worst
path after the change::

   Startpoint: g_lane[0].u_lane.u_fold.sum_6_q[0]
   Endpoint:   g_lane[0].u_lane.u_fold.total_q[32]
   33 levels, a near-ripple chain of MAJx2 cells
   slack (VIOLATED) -11.8

This is within the 5% target (-47 ps) at placement. The 33-bit add after the sixth fold is the
place to split if the margin is needed after routing. After the clock tree the tile met setup with
+26.3 ps and hold with +2.4 ps, insertion delay 158 to 187 ps and skew 28.9 ps at the registers.
