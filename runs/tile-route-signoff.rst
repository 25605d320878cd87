Tile routed and signed off
==========================

The tile went from its placed database through the clock tree, global route, detailed route
and fill to GDS at commit ``3212f9b``, and a whole sign-off run of ``signoff/jsa_tile.toml``
(``signoff run signoff/jsa_tile.toml -j 6 --record``) ended in SIGNOFF PASS. Every stage of the
flow takes under a minute on 8 threads.

First whole run
---------------

The first run on the routed tile failed four checks:

::

    FAIL  parasitics   8 of 23280 loaded nets have no or partial parasitics: scan_out[0]_net, ...
    FAIL  electrical   slew/func/SS: 114 pins over; worst rebuffer123/A 0.3755 ns (at most 0.32)
                       port_buffers: 3 ports meet logic with no buffer or pad between: op_code[0..2]
    ERROR power        the parasitics do not fit the layout (instance scan_out\[0\]_driver:Y not found)

- The scan output drivers and their nets carried the port's brackets in their names, which the
  parasitics file cannot match. They are now ``scan_out_N_driver`` and ``scan_out_N_net``. This
  also mended power and IR, which read the same parasitics.
- The slew misses were all on the scan enable tree. The layout's SDC held ``scan_en`` at 0, so
  repair saw a constant net and left it alone. The layout now runs in its own SDC mode
  (``layout``), which leaves ``scan_en`` and ``test_mode`` free with an input delay, so that
  repair buffers them and pads hold on the shift paths too. The sign-off modes still hold both
  by case analysis.
- Every port now gets a buffer after the first placement (``buffer_ports``).

Result
------

=================================  ==================  ==================
Figure                             First routed run    Signed off
=================================  ==================  ==================
Setup slack, func SS (ps)          +39.0               +24.7
Hold slack, func FF (ps)           +3.2                +6.0
Clock latency, mean (ps)           n/r                 164
Clock skew (ps)                    n/r                 36.7
Cells placed (with fill excluded)  n/r                 23,762
Utilisation                        n/r                 65.0%
Power, workload at TT (mW)         not run             10.08
Static IR drop                     not run             0.29% (limit 1.0%)
Router violations, DRC             0, 0                0, 0
Mutants (all, control)             28/30, 19/20        28/30, 19/20
=================================  ==================  ==================

The figures are in ``runs/signoff.csv``. Hold at FF is 6 ps where the flow padded to 10 ps,
and flat timing is expected to read hold inside a block a few picoseconds worse, so the tile's
hold margin is thin. The three surviving tile mutants are those of
``top-mutants-gated-result.rst``. The routed tile's picture is ``jsa_tile_route.png``.
