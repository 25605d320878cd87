=============
Design review
=============

The plan was reviewed against the requirements before design work. Each
finding below was shown on a concrete case, and ``specification.rst`` carries
the fix. R13 and R14 came from a second review of the plan after the first
fixes. R15 to R19 came from a review of the three-lane job sequence
(specification, sections Multiply-accumulate pipeline and Lanes and job
sequence), given only the requirements and those sections. R20 to R24 came from the plan of
release 1.2 (power and area recovery). The last column names the test or run that covers the finding. Bench
runs are runs of the top-level testbench ``jsa_tb``, selected by ``test=``,
and tile bench runs are those of ``jsa_tile_tb``. The fold proof is in
``formal/fold``, the floorplan check is ``scripts/check_floorplan.tcl``, the
slice check is ``scripts/check_slices.tcl``, and the synthesis cell counts are
recorded in ``runs/``. Sign-off runs are those of the installed sign-off
command, ``signoff``. Entries marked "later" name a run of a later stage that
has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two folds cannot reach a canonical residue. (p-1)^2 folds to 55 and
       then 48 bits, and one subtraction of p leaves 277,091,979,492,352
       where 1 is right. A next state can reach 50 (p-1)^2, 68 bits.
     - serious
     - 68-bit accumulator, six carry-save folds, a carry-propagate add, then
       the last fold and one conditional subtraction. The weight generator
       uses the same fold.
     - Fold proof in formal/fold (every 68-bit input gives x mod p,
       canonical). Bench test=edge, with all coefficients p-1 on columns
       with h = e = 0.
   * - R2
     - The kit's SRAM models OR each write into the stored word. A first
       write reads back X in its zero bits, and the fourth workload round
       reads round 2 OR round 4 from value buffer 0.
     - serious
     - Our own model of each macro, plain overwrite, named as the macro's
       model in simulation and sign-off.
     - Bench test=workload (four back-to-back rounds reuse every value
       buffer and weight bank, checked bit-exact). Bench test=registers
       (a height overwritten with each single bit in turn reads back
       exactly).
   * - R3
     - At L = 3 with private lanes a slot step takes 44 to 48 cycles, and
       round_cycles x lanes is 60,420 to 65,800, over 60,000.
     - serious at L = 3
     - L = 2 with a data-independent split of 64 products per lane per slot
       step. L = 3 is not built, and would need a shared job queue and a
       measured cycle count.
     - Bench test=workload (FIGURE round_cycles and FIGURE lanes against
       the goal, measured 28,881 x 2 = 57,762). Tile bench test=workload and
       test=pairs (pair length).
   * - R4
     - Column count, control and status sat on the cfg_clk side. A
       configuration reset alone in mid-round changed N under the
       sequencer, and a write of N was sampled unsynchronised by the core.
     - serious
     - These registers are on the core side behind the request crossing. N
       is fixed in the cycle before a packet's first beat is accepted. A
       write of N or a height while busy is refused.
     - Bench test=registers (writes of N and heights during a round and
       during a packet). Bench test=resets (configuration reset alone in
       mid-round).
   * - R5
     - The request crossing got out of step when one domain reset alone. A
       core reset replayed the last request, and a configuration reset in
       mid-request made the core write 0 to address 0x0000.
     - serious
     - Each reset is synchronised into the other domain and returns both
       halves of the crossing to idle. The crossing is a four-phase handshake
       on levels, because with toggles a core reset could let a request be
       acknowledged with stale data, while a reset can only pull a level low.
       A core-side request waits, unacknowledged, and is issued afresh after
       the core reset.
     - Bench test=crossing (a reset at every clk and cfg_clk offset of a
       core-side register request). Bench test=resets, seeds 1 and 2 (each
       reset alone and both, at the minimum length, each followed by an
       access in the first cycle after release).
   * - R6
     - With synchronous resets behind a two-stage synchroniser,
       s_axis_tready stayed 1 for two edges after core_rst_n fell, so a beat
       was accepted while the logic behind the port was in reset.
     - serious
     - No port accepts a transfer while the logic behind it is in reset. The
       asynchronous gating of the ports first chosen is replaced by R14.
     - Bench test=resets and test=crossing (assertions on every port in
       every reset run).
   * - R7
     - 1,024 columns of 2^18 rows end at t = 2^28, which 28 bits store as 0,
       so the last column's indicator is 0.
     - minor
     - 29-bit heights, a final combine for bit 28, heights above 2^28
       refused.
     - Bench test=edge (t(N-1) = 2^28). Bench test=registers (a refused
       write of 2^28 + 1).
   * - R8
     - A same-cycle register answer has 4.0 - 2.0 - 2.0 - 0.12 = -0.12 ns
       before any logic.
     - minor
     - Every answer comes from flops, one cfg_clk cycle after the request is
       sampled.
     - Sign-off timing of the reg\_ ports in the func mode. Bench
       test=registers (ID answer cycle).
   * - R9
     - A 55 x 110 um tile at 58% holds 3,509 um2 of cells, while the flops
       and two multipliers alone take about 2,400 um2.
     - serious
     - The tile outline is computed from the synthesised area at 58%. At
       L = 2 it is 56.81 x 111.78 um, 59.0% placed. The top is 364.23 x
       509.22 um.
     - Floorplan check (outline and utilization, channels, pins, layers,
       scan). Slice check of the tile.
   * - R10
     - The locked cell limits (54,000 and 34,000) are twice the estimates,
       so the size check passes a design far above them.
     - reported serious
     - No change. The limits are ceilings set at twice each estimate. The
       estimates of 27,000 and 17,000 remain the targets, and L is set at
       the first synthesis to come nearest 27,000 cells a tile. That
       synthesis gave 18,811 cells a tile at L = 2 and 22,343 for the top's
       own logic. L = 2 stays as the nearest lane count that is built.
     - Cell counts in runs/.
   * - R11
     - With 80 ps of skew used inside a tile, 20 ps would remain for the top
       within the block's 100 ps.
     - minor
     - 50 ps inside a tile and 50 ps between tile pins and strip registers.
     - Latency and skew script, both modes, SS and FF (later).
   * - R12
     - About 860 SRAM inputs with a 55 ps derated hold need padding at FF.
     - minor
     - Room for hold buffers in the west strip beside the SRAMs.
     - Hold at FF in sign-off (later).
   * - R13
     - A core reset in mid-packet, or any packet of the wrong length, left the
       input stream misaligned with no defined outcome. A parser that counts
       to N swallows the start of the next packet, and one that stops at
       tlast leaves stale values.
     - serious
     - Only tlast ends a packet. A round starts only after tlast and only
       with exactly 56 + N beats. Any other packet is discarded with
       LENGTH_ERROR set and no sum, and the block recovers at the next
       packet.
     - Bench test=registers (short, long and non-canonical packets, then a
       good one). Bench test=packet_reset (core reset in mid-packet, the rest
       of the packet discarded, the next good packet right). Bench
       test=resets (core reset during a packet).
   * - R14
     - Handshake outputs changed asynchronously at reset. The synchroniser's
       asynchronous clear gated tready, tvalid and ack directly, so a
       producer that was not reset could see the change inside its setup
       window.
     - serious
     - The synchroniser's output passes two more flops in its domain, and
       the port flops and the synchronous resets take the last one. Outputs
       change only at clock edges, and a port closes at the edge at which
       the logic behind it enters reset. R6's rule still holds. The extra
       edges are included in the minimum reset lengths.
     - Bench test=resets and test=crossing, with the assertions that no
       port handshakes while its logic is in reset (handshake outputs
       checked at every edge and between edges, resets at the minimum
       length). Every run of the top bench also fails when s_axis_tready,
       m_axis_tvalid or reg_ack changes other than at a rising edge of its
       own clock, and a copy with tready gated by the raw reset fails
       test=resets.
   * - R15
     - Slot B's final products read the indicator before it lands. A slot B
       column with h = 0 and e = 2^28 merges six terms into S(0,1) in step
       27, cut 3 + 3 at coefficient 1, and lane 0's last product issues at
       the end of the slot step. Read as written, slot B's products issue
       from cycle 8 of the final phase and coefficient 1 is written 10
       cycles after cycle 43, in cycle 9.
     - serious as written, none in the RTL
     - The RTL reads a state one cycle after its product issues, so
       coefficients 1 and 2 are read in cycles 10 and 11, one and two
       cycles after they become readable. The section now defines when a
       product reads its operand and when a residue can be read, and states
       the order of slot B's final products.
     - Tile bench cases with step 27 merged and cut in slot B, and the
       control's assertion that a continued job reads a written field.
   * - R16
     - Words that must be 0 or 1 are never written. With h = 2 and
       e = 40, step 3 leaves S'(1,0) empty in a word that step 1 wrote, and
       a stale word gives 1,201,025,146 for 2,094,313,703. With h = 2^27
       and e = 5, step 27 leaves S'(0,1) empty and the indicator must be 0.
       A reset in mid-pair leaves the tile sum and the state words behind.
     - serious as written, none in the RTL
     - The sections did not describe it. Each slot keeps a mask of the
       destinations that took a term in its last step and reads 0 outside
       it, step 0 reads S(0,0) = 1 and the rest as 0, and reset and OP_READ
       clear the tile sum. The section now says so.
     - Tile bench cases with empty destinations and a core reset in
       mid-pair.
   * - R17
     - Two latencies in one document. The cut analysis counts a residue as
       readable 10 cycles after its last product, the pair length counts a
       drain of 9 cycles, and lane 0's last final product issues in cycle
       15, so the sum might be read one cycle early.
     - minor
     - One definition: readable from t + 10, written at the end of t + 9.
       The drain's nine cycles end at cycle 24 of the final phase, and the
       tile takes OP_READ no earlier than cycle 25, which the tile control
       asserts.
     - The tile control's assertion that OP_READ comes only once the
       pair's products are in the tile sum, in every bench run.
   * - R18
     - The fold-count argument bounds a single number, while the pipeline
       folds a carry-save pair six times and needs a seventh small fold
       after the carry-propagate add.
     - minor
     - The section now says that the carry-save rows stay near 2^33 after
       six folds and that the last fold in stage 8 brings the sum below 2p.
     - Fold proof in formal/fold, for every 68-bit input.
   * - R19
     - A column value taken "as received" could be a non-canonical 32-bit
       word, and 0xFFFFFFFF times (p-1) overflows the 62-bit product.
     - minor
     - The stream in refuses a packet with any non-canonical coefficient
       (section Top operation), so the tiles only see canonical values. In
       step 27 the destination order also depends on e_28, which the
       section now says.
     - Bench test=registers (non-canonical packet discarded).
   * - R20
     - The tile's power comes from its bench, whose free cycles carry random operand data, while in
       the block a tile's operand bus changes only with an operation of its column. The bench
       figure may not be what a tile spends in the block.
     - moderate
     - The tile is measured both ways by the sign-off's power engine: the top's workload replayed
       on the routed tile, and the bench's own workload. In release 1.1 the block's figure was
       13.197 to 13.320 mW against 14.99 mW on the bench, because the lanes are busy 89% of a
       round in both.
     - runs/power-release-1.1.rst (make power-tile-all); the replay's own check fails on a changed
       trace (make power-replay-check).
   * - R21
     - An outline computed from the synthesised area moves by a rounding step when the cells
       shrink, and the top steps the tile sixteen times, so its sites, pins and bumps would move.
     - moderate
     - The tile outline is fixed at 1,236 sites by 496 rows (specification, section Floorplan);
       the floorplan of release 1.1's netlist is byte-identical with it, and savings show as lower
       utilization.
     - The floorplan check (make jsa_tile-check) and the sign-off's die_area_um2 goal of both
       levels.
   * - R22
     - A saving can give results away: slack, latency or skew against release 1.1. A clock gate in
       the tile adds a stage, while the top's balance took a fixed 212 ps for the tile's pin to
       its latest flop.
     - moderate
     - Section 3 of the plan holds every result at release 1.1's or its limit. The tile's SS view
       session writes its latency (views/jsa_tile_clock.txt) and the top's balance reads it; one
       attempt (T3) over the 215 ps budget was rebuilt with an SLVT tree.
     - runs/power-attempts.rst; the sign-off runs of the release and make own-checks (flat timing
       and clock tree).
   * - R23
     - The record check holds power within 2%, so a 10% change of power fails it, and a partial
       run counts the tiles at 0 mW, so it can't renew the top's figure.
     - minor
     - runs/signoff.csv is renewed by whole runs with --record, the tile first and then the top,
       on one build, and the top's figure is checked against the sixteen tiles, the top's own
       cells and the SRAMs.
     - The record runs and runs/release-1.2.rst.
   * - R24
     - Scan padding added at the clock stage is only part of it: placement's repair buffers the
       chains' nets, and global route, route and the ECO pad again.
     - minor
     - The count walks every scan input back to its chain predecessor in the final netlist and
       names the stage whose DEF first holds each cell.
     - make own-padding (runs/power-release-1.1.rst, runs/power-attempts.rst).
