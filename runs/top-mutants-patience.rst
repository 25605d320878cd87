Mutation runs with a longer patience
====================================

The top's mutation check stays at 25 of 30 caught against 26. Its five survivors change no
output, but the sign-off command decides none of their equivalence proofs. Its overview says that
``patience = N`` in a configuration multiplies every tool's time-out on a large design, so we read
how long the proofs ran and tried the setting at both levels.

What the logs show
------------------

Each mutant gets an equivalence proof, whose command line stands in
``mutants/proofs/proofN.log.cmd``. Every one runs under ``prlimit --cpu=20``, a limit of 20 s of
CPU, and in the make signoff run of ``2b6340f`` all 52 proof logs of the top were empty: the
solver was stopped before it printed its first line. To find how long a proof of this size needs,
we ran the same solver script on the top against itself, the easiest case there can be, with no
limit (``proof.blif`` of that run, one core).

.. list-table:: The solver script on the top against itself, no limit
   :header-rows: 1

   * - Step
     - CPU time
   * - Read, hash and build the miter
     - 47 s
   * - Latch correspondence (``&lcorr``)
     - 78 s
   * - Register correspondence (``&scorr``)
     - 517 s
   * - Last proof (``dprove``), "Networks are equivalent"
     - 367 s
   * - Whole proof
     - 1,046 s

A mutant's proof can only take longer, so a budget of 1,200 s or more is needed, which is
``patience = 60``. The analysis that sets aside changes no output uses did not run at all. The
run printed "survivors were not tried for differences that no output uses: the design is too
large", and left no log of it.

In the tile, the proof of mutant 20 ended in "Networks are equivalent" after 19 s in the make
signoff run of ``2b6340f``, and was cut at the same line of its log in that of ``a7cfde8``. That
is why the tile read 28 and 27 of 30 with the same RTL and testbench. Its five other survivors
(8, 10, 91, 98, 105) were cut after 15 to 20 s in both runs.

Runs
----

Both runs used version 1.6d of the command on the RTL and testbenches of ``fef96ff``, with the
patience below added, at the sign-off's 8 jobs::

   signoff run signoff/jsa_tile.toml --only mutants,coverage -j 8 --out /var/cache/trials/tile-p3
   signoff run signoff/jsa.toml --only mutants,coverage -j 8 --out /var/cache/trials/top-p60

.. list-table::
   :header-rows: 1

   * - Level
     - patience
     - Limit in proofN.log.cmd
     - Caught, all and control
     - Mutants check
   * - jsa_tile
     - 3
     - ``--cpu=20``
     - 27 of 30, 17 of 20
     - 184 s
   * - jsa
     - 60
     - ``--cpu=20``
     - 25 of 30, 17 of 20
     - 854 s

The setting did not reach the proofs. At both levels every proof's command line still held
``prlimit --cpu=20``, and the verdicts were those of the runs without it:

- Tile: mutant 20 was cut again after 19 s, so it survived and the tile read 27 of 30. The other
  five survivors were cut after 15 to 20 s, as before.
- Top: the eight survivors' proofs (2, 10, 24, 25 and 26 of the 30, and 93, 102 and 104 of the
  control draw) started between 04:16:46 and 04:20:36, each left an empty log, and the run ended
  at 04:20:58. The command printed "25 of 30 caught (0 others proved equivalent)" and the same
  note that the design is too large for the set-aside analysis.
- Coverage passed at both levels (100% of lines and branches at the top, 232 s).

Both configurations keep the setting, with the figure it came from, so that it takes effect once
the command applies it to the proofs. The top's mutants stay open on their 'tool:' row in
``signoff/pending``, which now names the patience tried.

Our own proofs
--------------

``make formal-mutants`` now proves all five of the top's survivors equivalent at module scope
(``formal/mutants/README.rst``). Mutant 2 (``in_flight[1]`` stuck at 0) is proved with four
invariants of the read path, which tie ``in_flight`` to a read on its way from the sequencer
through the operand bus, the lead tile and the reduction tree, and to ``round_started`` and the
pair counter. They are proved by induction (17 frames) and then assumed in the miter. A wrong
bound in the last invariant (14 cycles in place of 15) fails the induction step, as expected. The
whole run gave 11 of 11 checks in 86 s on 4 jobs, and it now runs in CI after the top's mutation
run.

Not done
--------

- No proof of the top was given more than 20 s by the command, so no patience value was seen to
  change a verdict.
- The counterexample to the wrong invariant was traced by hand in one run and is not part of CI,
  and it was not shown to be reachable from reset.
