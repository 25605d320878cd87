Top mutation run: gated result register
=======================================

The first mutation run of the top stopped before drawing any mutant, because the workload failed
on the RTL as the mutation flow reads it::

   BENCH FAIL [workload] round sum 0: expected 20600f4914a3a4730fd8975569c26f43,
                                      got      00000000000000000000000069c26f43

Coefficient 0 was right and 1 to 3 were zero in every round, while the same bench passed on the
RTL as written. The reduction tree wrote one coefficient a cycle into its result register, behind
a clock gate whose enable, the coefficient index and the residue all changed on the same clock
edge. In the simulation of the flattened netlist only the first gated edge wrote. We replaced the
gate by four plain write enables, one for each coefficient (``rtl/jsa_reduce.sv``). The register is
written once a round, so the power cost is small.

=========================  ======================================================
Run                        Result
=========================  ======================================================
Before                     mutants: error, workload fails with no mutant on
After                      mutants: pass, 3 survivors (see below), 742 s on 6 cores
=========================  ======================================================

Survivors and what became of them (commit ``9c72dbb``):

- ``rtl/jsa_fold.sv``: one bit of a tile lane's sixth fold stuck at 1. It shows only for fold
  inputs of about 2^66.6 or more, which no random case reached. The tile case generator now adds
  a pair whose weights are all p-1, so a three-term job of step 1 passes that bound, and the tile
  bench's ``test=pairs`` fails on a copy with the bit stuck. The top bench still leaves this
  mutant alive in the top's draw: reaching it there needs challenges whose derived weights are
  near p in every coefficient. Open.
- ``rtl/jsa_sequencer.sv``: ``in_flight[1]`` stuck at 0. Two reads of the tile sums are a whole
  pair apart, while a sum reaches the east strip in a few cycles, so the count never reaches 2.
  We take it as equivalent by reading, not by proof.
- ``rtl/jsa_reset_sync.sv``: the first stage of the configuration reset's copy in the core domain
  clocked on the falling edge. The release moves one clk edge earlier, in a window where the
  request level is low in both designs at the specified clock periods. Equivalent by reading.

The tile's own draw leaves three survivors in ``rtl/jsa_tile_ctrl.sv`` (the drain count of
``phase_q``, the ``group_last`` constant and the reset of ``write_bank_q``). Each was applied to a
scratch copy and all tile runs still pass there. By reading, none changes a port: the drain phase
and the idle phase are handled alike outside the assertions, the extra partial writes of
``group_last`` are overwritten before the bank is read, and ``OP_START`` sets ``write_bank_q`` at
the only exit from idle. None was proved equivalent by the tool, so they stay listed.
