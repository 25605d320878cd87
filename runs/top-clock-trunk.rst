Top clock tree
==============

The plan asks for a trunk from the south clk pin up the middle vertical channel, along the middle
horizontal channel and up and down every vertical channel, about 250 ps to the tile pins, with the
strips' registers and SRAM clock pins balanced to the tiles' flops. Four trees were built on the
same placement. Latencies below are at SS from the routed and extracted top (flops only, SRAM
clock pins apart), read in the flow's own timer.

==============================  ==============  =================  ============  ==========
Tree                            Tile pins (ps)  Top flops (ps)     SRAM pins     Setup (ps)
==============================  ==============  =================  ============  ==========
Stock tree, whole clock         447 to 499      425 to 715         780, 795      n/r
Trunk, taps in the tree         312 to 352      450 to 590         589 to 623    +1.2
Trunk, east stage added         309 to 362      475 to 600         589 to 630    +13.7
Trunk, groups balanced          324 to 360      475 to 585         563 to 615    +7.4
==============================  ==============  =================  ============  ==========

- The stock tree put the tiles six buffer levels deep (450 ps to their pins), which with the
  tile's own 165 to 215 ps leaves their flops past the 595 ps bound, and spread the top's flops
  over 290 ps.
- With the trunk built by hand and the tree builder hanging everything below ten taps, the taps'
  trees balanced each register to the tiles of its own tap. The west strip's registers, on the
  taps of the westmost tiles, came out 70 ps after the east strip's, whose taps have no tiles.
  One more trunk stage on the east taps moved them only 20 ps.
- In the last tree each tap drives its tiles' clock pins directly and one register root, on
  which the tree builder builds. After the trees, every group (the tiles of a tap, or a register
  tree) gets delay buffers ahead of its sinks until its flops' mean arrival is within half a
  stage of the latest group's (``flow/jsa/clock.tcl``, section BALANCE, with the tile's insertion
  delay of 170 ps from its sign-off run). 6,837 of the top's 6,930 flops then lie within 475 to
  550 ps.

The trunk itself is six BUFx24 stages (root, riser, middle, arm, column, tap) at 40 to 60 ps
each at SS, so the tile pins come at about 320 ps rather than the planned 250.

Balance by the nearest cell (commit ``efbd7b1``)
------------------------------------------------

In flat timing of the balanced layout the westmost tiles' flops came 593 to 596 ps after the clk
port, at the 595 ps limit (``own-checks.rst``, Later layouts). Every tile group had taken one BUFx4
stage, which on two tile pins adds 45 ps or more, against gaps of about 20 ps, and the balance
had counted the tiles' flops 170 ps after their pins, the sign-off's mean of early and late
arrival, where it reads the registers' late arrival. Each stage now tries BUFx4, BUFx12f and
BUFx24 and keeps the cell that brings the group nearest the latest group, or none, and the tiles
count 185 ps, their late arrival in flat timing. In the flow's own estimate the tile groups now
lie at 487 to 510 ps against the latest group's 498 ps (they were at 510 to 526). Flat timing
on the flow's extraction then read the tile pins at 321 to 350 ps, against 352 to 391 before,
and the block's flops at 477.0 to 560.7 ps at SS.

SRAM clock pins
---------------

The SRAMs' clock pins are taken off the clock before the tree and then join the clock net of the
nearest register. The first version took any register, and eight of the nine SRAMs landed behind
a clock gate of their wrapper. The sign-off run caught it in equiv (``8 of 3091 macro inputs
differ from the synthesised netlist: u_weights_sram.u_macro/clk, ...``) and in gate-level
simulation of the routed netlist (every run read zeros). Only registers behind buffers alone are
taken now.
