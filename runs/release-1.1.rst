Release 1.1
===========

Release 1.1 is the three-lane block of commit ``7a5e38d``. Against release 1.0 (``f947f72``) it
changes the top's clock stage and ECO (``runs/clock-latency.rst``): each trunk group is balanced
by its latest flop, the trunk takes twice the spacing, the balance has finer delay cells, the ECO
keeps the SRAMs' clock buffers in their regions and repairs setup to 40 ps. The RTL, the
constraints, the floorplan, the grid and the tile are those of release 1.0, and the tile's
routed database is the same to the byte. The tile is signed off. The top passes every check but
its mutation check, which fails on the command's own undecided proofs, so the top is not signed
off. Release 1.0 stays buildable from its commit.

The run
-------

A fresh clone of ``44b07eb`` in a folder of its own, with ``build`` an empty folder of the clone::

   git clone main release11 && cd release11 && mkdir build
   make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

``make signoff`` built both levels from the RTL to GDS and their hand-off views, ran
``signoff run signoff/jsa_tile.toml -j 6 --release`` and then ``signoff run signoff/jsa.toml -j 6
--release``, and ran ``make own-checks`` on their outputs. The sign-off command was version 1.6d.

The top's figures in ``runs/signoff.csv`` were those of release 1.0's layout, and its record check
would have failed on them. A partial run with ``--record`` (size, placement, routing, slack,
exceptions, constrained) on a second build of ``44b07eb`` wrote the new figures, which commit
``7a5e38d`` holds. That build's placed, clock-stage, routed and final DEF equal those of the last
clock attempt, and the release run's final DEF equals both. At 13:45, while the top's run was
going and before its record check, the clone was fast-forwarded from ``44b07eb`` to ``7a5e38d``,
which changes ``runs/signoff.csv`` alone. No other commit was checked out while the run went.

.. list-table::
   :header-rows: 1

   * - Step
     - Start and end (UTC, 27 December 2026)
     - Minutes
   * - Build and hand-off views, both levels
     - 12:09:34 to 12:27:08
     - 18
   * - Tile sign-off run
     - 12:27:09 to 12:47:29
     - 20
   * - Top sign-off run
     - 12:47:29 to 14:55:44
     - 128
   * - Own checks
     - 14:55:45 to 15:10:39
     - 15
   * - Whole make target
     - 12:09:34 to 15:10:39
     - 181

The build ran beside the second build and its partial ``--record`` run (12:10 to 13:43), and
the top's run beside a CI run of ``44b07eb`` (12:54 to 13:11). The make target ended with exit 2,
because the top's run ended in SIGNOFF FAIL.

Verdicts
--------

As printed::

   SIGNOFF PASS jsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL jsa (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The one failed item of the top, as printed (the pending text after "open:" is cut here)::

   FAIL  mutants      1 of 2 items passed, 1981 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large

The 50 survivor proofs ran under ``prlimit --cpu=20`` again and left empty logs, as in release
1.0, with ``patience = 60`` in ``signoff/jsa.toml``.

Own checks, as printed::

   PASS flat_timing
   PASS clock_tree
   PASS cell_share
   PASS slices
   PASS sram_clock
   PASS scan_shift
   PASS four_state
   7 passed, 0 failed

The flat timing and clock figures of the four sessions equal, to every printed digit, those of
the same script on the last clock attempt's layout (``runs/clock-latency.rst``).

Clock figures of both releases
------------------------------

Flat timing of the own checks, late arrivals with the SDC's derates, func mode (shift mode gave
the same clock figures in both runs).

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Figure
     - Target
     - Release 1.0 (``f947f72``)
     - Release 1.1 (``7a5e38d``)
   * - Latest flop after the clk port, SS
     - at most 565 ps
     - 587.8 ps
     - 555.3 ps
   * - Earliest flop, SS
     -
     - 511.4 ps
     - 486.1 ps
   * - Tile clk pins, SS
     - at most 340 ps
     - 339.4 to 363.9 ps
     - 314.6 to 329.6 ps
   * - Block skew, SS and FF
     - at most 80 ps
     - 76.4 ps, 71.8 ps
     - 69.3 ps, 72.4 ps
   * - Tile skew, SS and FF
     - at most 50 ps
     - 31.1 ps, 20.5 ps
     - 31.1 ps, 20.5 ps
   * - Latest flop, FF
     -
     - 428.6 ps
     - 407.7 ps
   * - Flat setup SS, hold FF
     - at least +25 ps, +5 ps
     - +32.5 ps, +8.1 ps
     - +29.7 ps, +7.1 ps
   * - Top setup SS, hold FF (sign-off)
     - at least +25 ps, +5 ps
     - +42.7 ps, +8.1 ps
     - +29.9 ps, +7.1 ps
   * - Tile setup SS, hold FF (sign-off)
     - at least +25 ps, +5 ps
     - +32.5 ps, +11.0 ps
     - +32.5 ps, +11.0 ps
   * - Top static drop, VDD and VSS
     - at most 1.5%
     - 1.26%, 1.35%
     - 1.26%, 1.35%
   * - Tile static drop
     - at most 1.0%
     - 0.22%
     - 0.22%
   * - Die, tile and top
     - at most 9,400 and 250,500 um2
     - 9,376.5 and 250,217 um2
     - 9,376.5 and 250,217 um2
   * - SRAM clock buffers from their planned site
     - at most 10 um
     - 23 to 72 um
     - at most 1.62 um (own check sram_clock)
   * - Clock pin slew, TT (sign-off)
     - at most 60 ps
     - 36.4 ps
     - 29.9 ps
   * - Mean arrival at the clk port registers, SS
     -
     - 518.5 ps
     - 499.4 ps

Every target of the release holds in this run. The IR figures come from the whole run, which
counts each tile at its own run's 14.99 mW.

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - jsa_tile
     - jsa
   * - Power, workload at TT
     - 14.99 mW
     - 288.6 mW (288.8 mW in release 1.0)
   * - Cell area
     - 5,643.3 um2
     - 7,255.0 um2 of the top's own cells (7,722.2 um2)
   * - Wire length
     - 2.212e5 um
     - 1.114e6 um (1.111e6 um)
   * - SLVT share
     - 8.0%
     - 8.2% (7.7%)
   * - Mutants, all and control (bars 26 of 30, 14 of 20)
     - 28 of 30 (4 more proved equivalent), 17 of 20
     - 25 of 30, 17 of 20
   * - Record check
     - 14 of 14 within 2%
     - 18 of 18 within 2%

Items of the top's report (``build/signoff/jsa/report.json``), as written there::

   slack setup/func/SS   0.029921 ns (at least 0), s_axis_tvalid to u_stream_in.entry_data[81]$_DFFE_PP_/D
   slack hold/func/FF    0.007117 ns (at least 0), u_reduce.sum_data[74]$_DFFE_PP_/QN to u_stream_out.spare_data[74]$_DFFE_PP_/D
   ir drop/VDD           1.2639 % (at most 2), 8.85 mV at u_tile_r0_c1 (194.676, 91.8)
   ir drop/VSS           1.346 % (at most 2), 9.42 mV at u_tile_r2_c1 (194.484, 381.24)
   clocks slew/func/TT   29.89 ps (at most 60), u_reduce.captured[909]$_DFF_P_/CLK; 0 of 6931 pins over
   goals die_area_um2    2.5022e+05 (at most 2.505e+05)

Hand-off
--------

``make handoff`` was the run's first step and wrote every view of both levels from this run's
databases into ``build/handoff/jsa_tile`` and ``build/handoff/jsa``: GDS, LEF, Liberty at SS, TT
and FF (one corner a session), the routed netlist, SPEF and one SDC per mode. The views are not
committed. ``doc/integration.rst`` describes them at the figures of this run.

Open items
----------

- Top mutants, 25 of 30 against 26, a 'tool:' row in ``signoff/pending``, as in release 1.0.
  Our ``make formal-mutants`` proves the five survivors equivalent at module scope and runs in
  CI. A release run allows nothing open, so the top's verdict is SIGNOFF FAIL on this one check.
- The top's hold margin at FF fell from +8.1 to +7.1 ps and its setup margin from +42.7 to
  +29.9 ps, both inside the release's targets.
- The SRAMs have typical views only, and ``--only`` power and IR runs count the tiles at 0 mW,
  as before.
