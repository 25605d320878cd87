Release 1.0
===========

Release 1.0 is the three-lane block of commit ``f947f72``. Its layout is that of ``2b6340f``: no
RTL, constraint or flow file changed between the two, and both levels' routed databases
(``final.def``) of this run equal those of the ``make signoff`` run of ``2b6340f`` to the byte.
The tile is signed off. The top passes every check but its mutation check, which fails on the
command's own undecided proofs (section Open items), so the top is not signed off.

The run
-------

A fresh clone of ``f947f72`` in a folder of its own, with ``build`` an empty folder of the clone,
and no other commit checked out while it ran::

   git clone main release && cd release && mkdir build
   make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

``make signoff`` built both levels from the RTL to GDS and their hand-off views, ran
``signoff run signoff/jsa_tile.toml -j 6 --release`` and then ``signoff run signoff/jsa.toml -j 6
--release``, and ran ``make own-checks`` on their outputs. The sign-off command was version 1.6d.

.. list-table::
   :header-rows: 1

   * - Step
     - Start and end (UTC, 27 December 2026)
     - Minutes
   * - Build and hand-off views, both levels
     - 04:37:52 to 04:48:34
     - 11
   * - Tile sign-off run
     - 04:48:34 to 05:11:38
     - 23
   * - Top sign-off run
     - 05:11:38 to 07:24:25
     - 133
   * - Own checks
     - 07:24:37 to 07:40:59
     - 16
   * - Whole make target
     - 04:37:52 to 07:40:59
     - 183

The build ran beside a CI run of the same commit for its first 17 minutes. The make target
ended with exit 2, because the top's run ended in SIGNOFF FAIL.

Verdicts
--------

As printed::

   SIGNOFF PASS jsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL jsa (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The one failed item of the top, as printed (the pending text after "open:" is cut here)::

   FAIL  mutants      1 of 2 items passed, 2032 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large

Own checks, as printed::

   PASS flat_timing
   PASS clock_tree
   PASS cell_share
   PASS slices
   PASS scan_shift
   PASS four_state
   6 passed, 0 failed

Figures
-------

From each level's ``report.json`` and the own checks of this run. Times at SS unless named.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - jsa_tile
     - jsa
   * - Die (goal)
     - 68.904 x 136.08 um, 9,376.5 um2 (at most 9,400)
     - 412.614 x 606.42 um, 250,217 um2 (at most 250,500)
   * - Setup slack, SS
     - +32.5 ps
     - +42.7 ps
   * - Hold slack, FF
     - +11.0 ps
     - +8.1 ps
   * - Static IR drop (limit)
     - 0.22% (1.0%)
     - 1.26% VDD, 1.35% VSS (2.0%)
   * - Power, workload at TT
     - 14.99 mW
     - 288.8 mW
   * - Cell area
     - 5,643.3 um2
     - 7,722.2 um2 (the top's own cells)
   * - Wire length
     - 2.212e5 um
     - 1.111e6 um
   * - Mutants, all and control (bars 26 of 30, 14 of 20)
     - 27 of 30 (3 more proved equivalent), 17 of 20
     - 25 of 30, 17 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Record check
     - 14 of 14 within 2%
     - 18 of 18 within 2%
   * - Flat timing, own check
     - n/a
     - setup +32.5 ps SS, hold +8.1 ps FF
   * - Clock port to flop, own check (limit 595 ps)
     - n/a
     - 511.4 to 587.8 ps SS, skew 76.4 ps SS, 71.8 ps FF (limit 100 ps)

Items of the top's report (``build/signoff/jsa/report.json``), as written there::

   slack setup/func/SS   0.042666 ns (at least 0), u_stream_in.round_columns[5]$_DFFE_PP_/QN to u_heights_sram_1.u_macro/ce_in
   slack hold/func/FF    0.008054 ns (at least 0), u_operand_bus.g_column[0].data[112]$_DFF_P_/QN to u_operand_bus.launch_data[63]$_DFF_P_/SI
   ir drop/VDD           1.2639 % (at most 2), 8.85 mV at u_tile_r0_c1 (194.676, 91.8)
   ir drop/VSS           1.346 % (at most 2), 9.42 mV at u_tile_r2_c1 (194.484, 381.24)
   goals die_area_um2    2.5022e+05 (at most 2.505e+05)

and of the tile's::

   goals die_area_um2    9376.5 (at most 9400)

Both die_area_um2 goals are met (goals: 1 of 1 items at the tile, 4 of 4 at the top). The
tile's mutants read 27 of 30 here and 28 in the run of ``2b6340f``. Mutant 20's proof is cut at
the command's 20 s limit in some runs and not in others (``top-mutants-patience.rst``), and both
results pass.

Hand-off
--------

``make handoff`` was the run's first step and wrote every view of both levels from this run's
databases into ``build/handoff/jsa_tile`` and ``build/handoff/jsa``: GDS, LEF, Liberty at SS, TT
and FF (one corner a session), the routed netlist, SPEF and one SDC per mode. The views are not
committed. Each view equals the one of the ``make signoff`` run of ``2b6340f``, the GDS files but
for their date records. ``doc/integration.rst`` describes them at the figures of this run.

Open items
----------

- Top mutants, 25 of 30 against 26, a 'tool:' row in ``signoff/pending``. The five survivors
  (2, 10, 24, 25, 26) change no output. Our ``make formal-mutants`` proves all five equivalent at
  module scope, each with a bad neighbour that must fail, and runs in CI. The command runs each
  survivor's proof under a 20 s CPU limit, also with ``patience = 60``, while the same proof of
  the top against itself takes 1,046 s, and it prints that the design is too large for the
  analysis that sets aside changes no output uses. A release run allows nothing open, so the
  top's verdict is SIGNOFF FAIL on this one check, and the top is not signed off.
- The notes of the earlier runs stand (README, section Status): the trunk reaches the tile pins
  up to 24 ps over the specification's budget for it, ``--only`` power and IR runs count the tiles
  at 0 mW, the ECO's SRAM clock buffers move up to 83 um, and the SRAMs have typical views only.
