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

Survivors, each to be answered with a better test:

- ``rtl/jsa_sequencer.sv``: ``in_flight[1]`` stuck at 0.
- ``rtl/jsa_reset_sync.sv``: the clock of the configuration reset's copy in the core domain
  inverted.
- ``rtl/jsa_fold.sv``: one bit of a tile lane's sixth fold stuck at 1.

The tile's own mutation run passed with two survivors: a constant bit in the job grouping
(``rtl/jsa_tile_ctrl.sv``, ``group_last``) and the reset of ``write_bank_q`` stuck inactive.
