Top sign-off runs
=================

The top was signed off whole twice, each time on the layout of the commit named, with the tile
of commit ``3212f9b`` (itself SIGNOFF PASS) as a hardened block.

First whole run (commit ``c864de3``)
------------------------------------

This run stopped early on its own findings and was not finished:

- The trunk's nets carried their buffers' names, which Yosys refuses when it reads the netlist,
  so rtl, structure, crossings and equiv could not run. The nets are now ``NAME_out``.
- The top's gate-level runs failed at time 0 on the tile's run-time checks, which only asked
  for reset_n high while a netlist powers up in any state. The checks now wait for the tile's
  first reset (``rtl/jsa_tile_ctrl.sv``).
- Eight of nine SRAM clock pins had been hung behind a clock gate of their wrapper. equiv failed
  on them (``8 of 3091 macro inputs differ``) and every gate-level run read zeros. Only
  registers behind buffers alone are taken now.
- structure listed m_axis_tlast as a constant output and reg_addr[1:0] as unread, and crossings
  found the register crossing and the resets unlisted. All are by design and are now listed
  under [[allow]] and [[crossing]] with their reasons.

Second whole run (commit ``f22898e``)
-------------------------------------

``signoff run signoff/jsa.toml -j 6 --record`` took 91 minutes and ended in SIGNOFF FAIL with 26
checks passed and three failed:

::

    FAIL  ir           drop/VDD: 2.83 % (at most 2), 19.8 mV at u_tile_r3_c2 (243.708, 442.53)
                       drop/VSS: 2.7547 % (at most 2), 19.3 mV at u_tile_r3_c2 (243.516, 442.53)
    FAIL  clocks       slew/func/TT: 161.45 ps (at most 60), u_heights_sram_3.read_pending$_DFF_P_/CLK;
                       17 of 6931 pins over
    FAIL  electrical   slew/func/SS: 1 pins over; worst _40190_/Y 0.3253 ns (at most 0.32)
                       port_buffers: 24 ports meet logic with no buffer or pad between: s_axis_tdata[0], ...

=============================  ==============================
Figure                         Second run
=============================  ==============================
Setup slack, func SS           +19.1 ps (s_axis_tdata[86])
Hold slack, func FF            +10.2 ps
Clock latency, mean            498 ps
Clock skew (own registers)     92.9 ps
Port skew                      30.1 ps
Clock pin slew, TT             161.4 ps (limit 60)
Power, workload at TT          208.4 mW, 201.0 mW of it in the tiles and SRAMs
Static IR drop                 2.83 % VDD, 2.75 % VSS (limit 2.0 %)
DRC, LVS, routing              0 violations, pass, 0 router markers
Mutants (all, control)         26/30, 19/20
Lines, branches                100 %, 100 %
=============================  ==============================

The clock slew and the two electrical misses are answered by the ECO stage (``flow/jsa/eco.tcl``):

- An SRAM's clock pin loads 25 fF. Hung straight on a register's leaf net it slowed that net's
  edge at TT to 161 ps. Each SRAM now has a BUFx8 of its own beside the leaf net's driver.
- m_axis_tlast's port buffer is fed by a tie cell, so repair never sized it. It is now BUFx6f.
- Timing repair had taken the buffers off 24 stream inputs. Each gets a buffer at its pin again.

The ECO moves only the changed and new cells and reroutes their nets.

The IR drop sits in the tiles of the north row. Each rail was fed at 5 points under one 16 um
pad every 50 um, on M9 straps of 1.6 um at a pitch of 25 um, so a pad met one strap. The grid
now has M8 and M9 straps of 2.0 um (the layers' widest) at a pitch of 6 um, so that a pad covers
three straps of its rail, and ``scripts/bumps.py`` feeds each of them.

Third whole run (commit ``0ac6fb1``)
------------------------------------

``signoff run signoff/jsa.toml -D top_build=build/jsa_exp -j 10 --record`` on the layout with the
ECO and the denser grid, built in ``build/jsa_exp`` from that commit. Results as far as the run
had come when this record was written (drc, lvs and placement fail on a mended fault):

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed (1.54% VDD, 1.62% VSS, limit 2.0%)
    FAIL  lvs          wells: 1240 n-wells reach no tap (fill every row): 276.831,299.43 um, ...
    FAIL  drc          rule/ACTIVE.LUP.1: 68 of 'Maximum distance, to prevent latch-up, ...'
    FAIL  placement    taps: 15731 cells lie on a well with no tap cell

Both electrical misses and the clock pin slew of the second run are gone. The lvs, drc and
placement failures have one cause in the ECO itself: it
locked every placed cell around its legalization and then released every locked cell, taps and
blocks included, so the hold repair after it moved taps (an edge tap went from x = 1.1 to
72.1 um). Commit ``c65885c`` releases only the cells that the ECO locked. The ECO of that commit,
run on the same routed database (``build/jsa_exp2``), keeps all 22,113 taps fixed, and a partial
run (``--only lvs,electrical,clocks,slack,power,ir``) passed lvs (7 of 7), power, electrical
and slack. Its IR result had not come in when this record was written. The denser grid brought the
drop from 2.83% to 1.54% on VDD and 1.62% on VSS, fed at 1,150 and 1,080 points.

Fourth whole run (commit ``6bd306c``), stopped
----------------------------------------------

The first ``make signoff`` from a clean checkout, of commit ``6bd306c``. The tile gave SIGNOFF
PASS. The top's run passed every check that had ended (lock, size, structure, design, equiv,
bench, rtl, coverage, gatesim, crossings, mutants, power, grid, ir, electrical, parasitics,
slack, corners) but two, placement and lvs, each with the same one item:

::

    FAIL  placement    4 of 5 items passed
            fail pending/taps: nothing fails under the pending row jsa:placement:taps: remove the row
    FAIL  lvs          7 of 8 items passed
            fail pending/wells: nothing fails under the pending row jsa:lvs:wells: remove the row

So the ECO of ``c65885c`` keeps the taps, and the rows had to go. The run was stopped during drc,
once flat timing of the same layout had found its hold miss at the stream inputs
(``own-checks.rst``, Later layouts); its log was not kept.

Whole run in ``make signoff`` (commit ``efbd7b1``)
--------------------------------------------------

With the stream inputs' hold padded in the layout (``b93973a``), the clock groups balanced by the
nearest delay cell (``efbd7b1``) and no pending row, the top's run in ``make signoff`` from a clean
checkout gave SIGNOFF PASS, 30 checks passed, in 106 minutes (``make-signoff.rst``):

::

    PASS  placement    4 of 4 items passed, 448 s
    PASS  lvs          7 of 7 items passed, 1589 s
    PASS  drc          3 of 3 items passed, 4475 s
    PASS  slack        39 of 39 items passed, 4715 s
    PASS  ir           2 of 2 items passed, 5198 s
    PASS  clocks       16 of 16 items passed, 5918 s
    SIGNOFF PASS jsa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From its report: setup +13.2 ps at SS (``s_axis_tdata[10]`` to ``u_stream_in.entry_data[138]``),
hold +7.7 ps at FF (``u_stream_in.value_data[115]`` to an SRAM's ``wd_in[115]``), IR drop 1.539%
on VDD and 1.6226% on VSS (at most 2), clock pin slew 33.7 ps at TT, port skew 16.5 ps at SS,
258 rules of the deck run.
