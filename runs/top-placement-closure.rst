Top placement: from -807 ps to +32 ps
=====================================

The first global placement of the top, with no timing repair, missed by far.

==============================  =========  ==============  ============
Run                             WNS (ps)   TNS (ps)        Failing ends
==============================  =========  ==============  ============
First placement                 -807.3     -14,881.7       175
After the fixes below           +32.2      0               0
==============================  =========  ==============  ============

Worst paths before the fixes::

   u_reduce.captured[1569]         -> scan_out[17]                        -807.3
   u_values_sram_0.u_macro         -> u_values_sram_0.read_data[50]       -378.9
   u_reduce.sum_valid              -> u_sequencer.in_flight[1]            -306.1
   m_axis_tready                   -> u_reg_core.sums[7]                  -243.7
   u_tile_r1_c2/res_valid          -> u_reduce.coefficient[1]              -88.7

Causes and fixes:

- The placer keeps a cell that belongs to no group out of every fenced region, and repair gives a
  new buffer the group of the cell it serves. Repair buffers could not enter the strips or the
  channels, and wires detoured up to 12 times their straight length. Before each legalisation,
  every cell that the floorplan did not fence now joins the region it stands in.
- SRAM read data ran 723 um to hold registers placed 212 um from the macro. The hold registers are
  now fenced at each SRAM's pin edge.
- The core scan chains ended far from their south-edge pins. The chains are now stitched as one
  west-to-east snake that ends beside the pins.
- Three handshakes crossed the die in one cycle. STATUS.SUMS and the sequencer's in-flight count
  now take the events from flops in their own strip, the east strip has its own registered copy of
  the core reset, and the reduction starts on one tile's result pulse, since the tiles run in lock
  step.

Worst path after the fixes::

   u_weight_gen.u_fold.sum_6_q[1] -> u_weight_gen.u_fold.total_q[32]     +32.2

Hold was not judged at this stage (ideal clocks, SS only). The global-route estimate found the
design routable, with 117% demand at worst in the band of channel 0.
