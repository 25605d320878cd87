Bench coverage of both levels
=============================

The sign-off coverage check counts the RTL lines and branches that all runs of a level's bench
reach together, and asks for 90% of each. We ran it at both levels on commit ``8703418``
(``signoff run signoff/<level>.toml --only coverage``). The tile bench already reached every line
and branch of the tile. The top bench missed six lines and five branches::

   rtl/jsa_reg_core.sv:134    jsa_reg_core    case       default: begin
   rtl/jsa_reg_port.sv:79     jsa_reg_port    case       default: begin
   rtl/jsa_stream_in.sv:184   jsa_stream_in   cond_then  beat <= (beat == LAST_BEAT) ? beat : beat + 1'b1;
   rtl/jsa_stream_in.sv:278   jsa_stream_in   cond_then  discard_buffers = packet_both ? 2'b11 : (2'b01 << packet_buffer);
   rtl/jsa_weight_gen.sv:264  jsa_weight_gen  case       default: begin

The two stream-in branches can be reached from the ports, and we added stimulus for them to the
``test=registers`` run (``discards_over_half`` in ``tb/jsa_tb.sv``):

- With COLUMNS = 600 a five-beat packet is discarded, and the next packet must have its first
  beat taken within 400 cycles. A packet over 512 columns holds both round buffers, so this only
  passes when the discard frees both.
- A packet 2,048 beats longer than 56 + N, with a non-canonical lane past beat 2,048, must be
  discarded with LENGTH_ERROR and VALUE_ERROR. The beat counter has 11 bits and stops at its top
  value. A counter that wrapped instead would count this packet as the right length.

No new case data was needed, because a discarded packet has no sum. Both checks were tried on
scratch copies of the RTL. With the beat counter wrapping, the run failed with
``read 0008 gave 00120504, expected 00120506`` (LENGTH_ERROR missing), and with the discard
freeing only one buffer it failed with ``first beat not taken within 400 cycles``.

The three default arms are excluded in ``signoff/jsa.toml``. Each state register has a reset and
is only ever loaded with named codes, so no input reaches the spare code:

==============  ===================  ======================================================
Module          Line                 Reason
==============  ===================  ======================================================
jsa_reg_core    ``default: begin``   seven named codes in three bits, the eighth never occurs
jsa_reg_port    ``default: begin``   three named codes in two bits, the fourth never occurs
jsa_weight_gen  ``default: begin``   three named codes in two bits, the fourth never occurs
==============  ===================  ======================================================

Each exclusion matches one point in the report. The top's coverage is now checked in CI, in the
same sign-off run as its mutants (``--only mutants,coverage`` in the ``mutants`` target), so
both use one bench build.

=========  ====================  ====================  ====================  ====================
Level      Lines before          Lines after           Branches before       Branches after
=========  ====================  ====================  ====================  ====================
jsa_tile   100% (281 of 281)     100% (281 of 281)     100% (72 of 72)       100% (72 of 72)
jsa        99.3% (882 of 888)    100% (882 of 882)     98.5% (329 of 334)    100% (331 of 331)
=========  ====================  ====================  ====================  ====================

Run time
--------

The new stimulus adds 3 us of simulated time to ``test=registers``. To win more back we let the
large cases share heights. The 513-column record keeps the 512 heights of the record before it
and adds one, and the 1024-column record keeps those 513 and adds a second sorted run that starts
low and ends at 2^28. The bench writes only heights that changed, so the large run now writes
1,024 heights over the register port instead of 2,049. It simulates 255 us instead of 284 us and
took 17.9 s instead of 21.3 s on the same build. The last round also gains a drop in the middle
(column 513 owns no index), which no case of that size had.

The ten top runs simulate 724 us in all, against 750 us before. The bench took 57.5 s at the start
on a quiet machine. We could not repeat that figure, because other jobs kept the load average
between 6 and 16, and under that load the ten runs took 65 s. From the simulated time we expect
about 55.5 s on a quiet machine, still over the 40 s aim. The tile runs are unchanged.

Mutants
-------

Both levels were run with ``--only lock,design,bench,mutants,coverage -j 4``:

========  =========================  ========================  ============
Level     All (bar 26 of 30)         Control (bar 14 of 20)    Wall time
========  =========================  ========================  ============
jsa_tile  28 of 30, 5 proved equal   19 of 20                  3 min 22 s
jsa       26 of 30, 1 proved equal   19 of 20, 1 proved equal  21 min 29 s
========  =========================  ========================  ============

The tile keeps the three survivors in ``jsa_tile_ctrl.sv`` that ``top-mutants-gated-result.rst``
describes. At the top, ``in_flight[1]``, the first stage of the configuration reset's core copy
and the sixth-fold bit survive as before. Two more survive in the tiles' ``state_write``
(``!landing.to_sum`` stuck at 1, and the whole ``landing.last && !landing.to_sum`` stuck at 1).
Both only add writes of bank 2 during the final products and while idle, or early writes of a
word that its job writes again at its end. Bank 2 is next read in step 2 of the next pair, after
step 1 has written every state that the mask lets through, so we take both as equivalent by
reading. They survive the old ``large.hex`` as well, so the shared heights did not cost them. The
top now sits exactly at its bar of 26, and a proof that times out under load can take it below.

Not run
-------

- ``make mutants`` itself at ``-j 8``. We kept to four cores. It took 15 to 18 minutes before, and
  the top's coverage adds one bench build and ten instrumented runs, about 80 s at ``-j 4``.
- Gate-level simulation and the rest of sign-off.
- Toggle coverage, which the check only asks of emitted Verilog.
- In the team's simulator we ran only ``test=registers`` and ``test=large``, both passing.
