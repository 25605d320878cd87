======================
Jagged sumcheck assist
======================

The jagged sumcheck assist (JSA) returns one sum per round of the prover's
jagged sumcheck. Tables of different heights are stacked into one dense
vector, and each column owns a range of dense indices. For a round the block
receives a challenge point and one folded value per column. It evaluates every
column's jagged indicator at the challenge point, multiplies it by the
column's folded value and adds the products into the round sum.

The block is built in ASAP7 for a 1.06 GHz core clock. It has two levels.
The top, ``jsa``, holds the control, the nine SRAMs and the result
reduction. Sixteen copies of the hardened walk tile, ``jsa_tile``,
do the arithmetic. Each tile has L multiplier lanes. We build L = 3, which is
``LANES`` in ``jsa_pkg`` and can be read from the ID register. L = 1 and 2
remain legal settings. The reference
model in ``model/`` is bit-exact with the RTL, and every result in these
documents is defined by it. The ports and registers are specified in
``interface.rst``.


Arithmetic
==========

The base field is F_p with p = 2^31 - 2^24 + 1 = 0x7F000001. Every value that
is stored or transferred is a canonical residue in [0, p), 31 bits wide.

The extension is F_p[x]/(x^4 - 3). An element has four coefficients c0 to c3.
Inside the datapath it is packed into 124 bits, coefficient j in bits
[31j+30:31j]. On the two streams it takes 128 bits, coefficient j in bits
[32j+31:32j], and bit 32j+31 of each lane is zero.

Extension products use product scanning. Each output coefficient is
accumulated on its own, from the pairs of input coefficients that contribute
to it::

   c_j = sum(i <= j) a_i * b_(j-i)  +  3 * sum(i > j) a_i * b_(j+4-i)

The reduction by x^4 = 3 is interleaved with the accumulation, so the wrapped
terms are multiplied by 3 as they enter the accumulator and no reduction pass
follows. The method is taken from the RFIDsec 2008 presentation "ECC is Ready
for RFID: A Proof in Silicon", section "Digit level algorithms" (the slides on
Comba multiplication and on multiplication with interleaved reduction). There
a GF(2^163) product is computed one result digit at a time, and the digits
above the field size are reduced with the sparse reduction polynomial while
the product is still being accumulated. We carry the same order from the
binary field to F_p. The wrap at x^4 is the interleaved reduction of the
extension, and the sparse form of p gives the base-field reduction below.

An output coefficient is accumulated unreduced and then folded. A fold uses
2^31 = 2^24 - 1 (mod p) and replaces x by (x mod 2^31) + (x >> 31)(2^24 - 1).
Six folds and one conditional subtraction of p give the canonical residue. The
accumulator width and the number of folds are derived in the pipeline section
below.


The walk
========

Column y owns the dense indices t(y-1) <= i < t(y), with t(-1) = 0. Dense
indices have 28 bits. The cumulative heights t(y) have 29 bits because a full
table ends at t = 2^28, and heights above 2^28 are refused. For column y we
write h = t(y-1) and e = t(y), and h_k, e_k for their bit k. Heights need not
increase with y. A column with t(y) <= t(y-1) owns no index and its indicator
is 0.

The challenge point is two vectors of extension elements, zr_k and zi_k for
k = 0 to 27. For each bit the four transition weights are

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Index {a,b}
     - Weight
     - Value
   * - 0
     - w00
     - 1 - zr_k - zi_k + zr_k zi_k
   * - 1
     - w01
     - zi_k - zr_k zi_k
   * - 2
     - w10
     - zr_k - zr_k zi_k
   * - 3
     - w11
     - zr_k zi_k

that is w_k(a, b) = eq(zr_k, a) eq(zi_k, b) with eq(z, 1) = z and
eq(z, 0) = 1 - z. One extension product per bit gives all four.

The walk runs from bit 0 to bit 27. Its state has four extension elements
S(c, l), stored at index s = 2c + l. Here c is the carry of adding the row
index to h, and l is set when the index bits seen so far are below those of e.
The start state is S(0,0) = 1 and the other three are 0.

In step k, every source state (c, l) and row bit a in {0, 1} give one term:

* b = a xor h_k xor c is the index bit,
* c' = maj(a, h_k, c) is the next carry,
* l' = (b < e_k) or (b = e_k and l) is the next compare bit,
* the term S(c, l) w_k(a, b) is added into the next state S'(c', l').

A step is eight extension products, 128 base products. A destination that
receives no term is 0. The number of terms that reach each destination depends
on the two height bits:

.. list-table::
   :header-rows: 1

   * - h_k
     - e_k
     - S'(0,0)
     - S'(0,1)
     - S'(1,0)
     - S'(1,1)
   * - 0
     - 0
     - 5
     - 1
     - 1
     - 1
   * - 0
     - 1
     - 2
     - 4
     - 0
     - 2
   * - 1
     - 0
     - 2
     - 0
     - 4
     - 2
   * - 1
     - 1
     - 1
     - 1
     - 1
     - 5

After bit 27 a final combine, with no product, takes bit 28 of the heights into
account. The indicator is 0 when h_28 = 1. Otherwise it is S(0,1), plus S(0,0)
when e_28 = 1. The column result is v_y times the indicator, one more
extension product, where v_y is the column's folded value as received (already
scaled by the column weight). The round sum is the sum of the column results
over y = 0 to N-1, mod p per coefficient.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Level
     - Function
   * - Register port
     - top, cfg_clk and clk
     - Decode, the ID register and the answer to unmapped addresses on
       cfg_clk. CONTROL, STATUS, COLUMNS and the heights on the core side,
       behind a four-phase request and answer crossing.
   * - Stream in
     - top
     - Skid buffer, packet parsing, canonical check, writes of the value store
       and the challenge pair buffer.
   * - Weight generator
     - top
     - One base-field lane with a product-scanning accumulator and the fold.
       Forms the four weights of each bit once per round and writes them to
       the weight SRAM.
   * - Round sequencer
     - top
     - Reads heights, values and weights, drives the operand bus, starts
       pairs and collects the tile results.
   * - Operand buffers
     - top
     - Challenge pair buffer, dispatch registers, the operand bus launch
       register and its retiming registers.
   * - Result reduction tree
     - top, east strip
     - Capture register of the sixteen tile results and a pipelined tree of
       four-input adders, 16 to 4 to 1, one coefficient per cycle.
   * - Stream out
     - top, east strip
     - Output register slice of two round sums.
   * - Multiplier lanes
     - tile
     - Operand muxes, 31 x 31 multiplier and product-scanning accumulator,
       L = 3 lanes, each with its own state read port and weight select.
   * - Fold reduction
     - tile
     - Unreduced 68-bit sum to canonical residue, one per lane.
   * - Walk state
     - tile
     - Three banks of four state words that rotate over the slot steps (one
       is written, one is read and one holds the other slot's states), the
       active column operands h, e and v of both slots and a shadow pair for
       the next columns.
   * - Tile control
     - tile
     - Step schedule of each lane, weight double buffer (two banks of four
       weights), tile sum and result register.

The multiplier and the fold are written once (``jsa_mult``, ``jsa_fold``) and
used by both the tile lanes and the weight generator. Their latencies are
``MULT_CYCLES`` and ``FOLD_CYCLES`` in ``jsa_pkg``, counted from registered
inputs to the registered output. The lane count is set only in the package and
never passed as an instance parameter, because the hardened tile is
instantiated without overrides.


Multiply-accumulate pipeline
============================

Each step needs all four states of the step before, so the path from operand
register to registered canonical residue is fixed at 9 cycles or fewer. Every
known critical path (the 62-bit partial-product tree, the fold's
carry-propagate add and the 48-to-1 state read mux in front of the operand
registers) ends at a register. The RTL allocates the stages as follows, with
``MULT_CYCLES`` = 2 and ``FOLD_CYCLES`` = 4:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 1
     - Operand registers. The selects are decoded and registered one cycle
       ahead, and the state read mux and the weight and value selects end
       here.
   * - 2
     - Booth rows and the carry-save tree of the 62-bit product, down to a sum
       and a carry row (``MULT_CYCLES``, first cycle).
   * - 3
     - Carry-propagate add of the product (``MULT_CYCLES``, second cycle).
   * - 4
     - Accumulation into 68 bits. A wrapped term adds the product shifted by
       one bit as a third row, so it counts three times. A job that continues
       a cut group, or adds onto the tile sum, starts from a registered
       residue instead of 0.
   * - 5, 6
     - Six folds of the 68-bit sum in carry-save form, three in each cycle.
   * - 7
     - Carry-propagate add.
   * - 8
     - Last small fold and the conditional subtraction of p. The canonical
       residue is registered here (end of ``FOLD_CYCLES``).
   * - 9
     - Residue written into the next-state word, or into the tile sum.

The RTL may move stage boundaries, but the sum of its stages from operand
register to next-state word must stay at 9 or fewer.

**Accumulator width.** The largest sum collects six terms into one
destination, in step 27 when the final combine merges S(0,0) into S(0,1) and
h_27 = 0. Coefficient 0 of one extension product is
a0 b0 + 3 (a1 b3 + a2 b2 + a3 b1), which counts as ten base products, and a
job can start from a residue below p. The sum is therefore at most
60 (p-1)^2 + p - 1 = 272,394,593,964,100,943,872. This lies between 2^67 and
2^68, so the accumulator has 68 bits.

**Fold count.** A fold maps x < 2^n to less than 2^31 + 2^(n-31)(2^24 - 1),
so each fold removes about 7 bits. Starting from 2^68 - 1, the bound after
each fold is

.. list-table::
   :header-rows: 1

   * - Folds
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Bits of the bound
     - 61
     - 54
     - 48
     - 41
     - 34
     - 32

After six folds the sum is at most 2,214,592,507, below 2p = 4,261,412,866,
so one conditional subtraction of p reaches the canonical residue. After five
folds the bound is 10,737,417,727, above 2p, which one subtraction cannot
correct. The hardware folds the sum in carry-save form, where the two rows
together stay near 2^33 after six folds, so the last small fold after the
carry-propagate add (stage 8) brings the sum below 2p ahead of the
subtraction. The fold proof covers the hardware for every 68-bit input. The
weight generator uses the same fold.


Lanes and job sequence
======================

A tile keeps two columns in flight, slots A and B, and alternates their slot
steps: step k of slot A, then step k of slot B, then step k+1 of slot A. A
pair-step (step k of both slots) is ``STEP_CYCLES`` cycles. The split of the
work over the lanes is fixed, so that every tile takes the same number of
cycles whatever its heights and the sixteen tiles stay in lock step.

**Units.** A slot step is 128 products, which we group into 32 units. A unit
is the four products of one output coefficient c of one term, and the units
are ordered by c and then by the term's position p in the destination order
(below), unit 8c + p. Lane l takes the ``RUN_UNITS`` = ceil(32 / L) units from
l x ``RUN_UNITS`` on, one product per cycle. A slot step therefore lasts
4 x ``RUN_UNITS`` cycles and a pair-step ``STEP_CYCLES`` = 8 x ``RUN_UNITS``.

.. list-table::
   :header-rows: 1
   :widths: 8 16 38 38

   * - L
     - ``STEP_CYCLES``
     - Lane runs (units)
     - Output coefficients
   * - 1
     - 256
     - 0 to 31
     - lane 0 all four
   * - 2
     - 128
     - 0 to 15, 16 to 31
     - lane 0 c0 and c1, lane 1 c2 and c3
   * - 3
     - 88
     - 0 to 10, 11 to 21, 22 to 31
     - lane 0 c0 and c1 at p0 to p2, lane 1 c1 at p3 to p7 and c2 at p0 to
       p5, lane 2 c2 at p6 and p7 and c3

We build L = 3. Lane 2 has 10 units and idles for the last four cycles of each
slot step, so the lanes are busy 256 of 264 lane cycles in a pair-step. A
slot's next step starts 44 cycles after its last product of the step before,
which hides the 9-cycle pipeline.

**Destination order.** The eight terms of a step are issued sorted by
destination state, S'(0,0) first, so the terms of one destination follow each
other at positions p and form one job per output coefficient. A job
accumulates its 4n products (n from the table in the walk section) and writes
one residue into the destination's state word. The order depends only on the
two height bits of the step, and the mapping of units to lanes and cycles does
not depend on it at all. In step 27 the order also depends on e_28, because
the final combine merges S(0,0) into S(0,1). A group has at most five terms,
and six in step 27 after the merge.

**Cut jobs.** At L = 3 a lane run can end inside a destination's group, at the
boundaries between p2 and p3 of coefficient 1 and between p5 and p6 of
coefficient 2. Two lanes then write into one destination coefficient, and we
order the two writes:

* the later lane (lane 1 for coefficient 1, lane 2 for coefficient 2) issues
  its part of the group at the start of its run. It accumulates from 0 and
  writes a partial residue into the state word,
* the earlier lane issues its part at the end of its run. Its accumulator
  starts from the state word, registered three cycles after the job's first
  product issues, and its residue overwrites the word with the whole sum.

Let a group of g terms be cut into a units on the earlier lane and b = g - a
on the later one. The later lane's last product issues in cycle 4b - 1 of the
slot step and its residue is in the word 10 cycles later. The earlier lane's
first product issues in cycle 44 - 4a and the word is sampled 3 cycles later.
The gap between the two issues is 45 - 4g, at least 21 cycles, where 7 are
needed. No other job writes that word in the slot step, and the
two residues land at least 20 cycles apart. A lane run never starts and ends
in one group, because a group is at most six units long. Lanes that share an
output coefficient never land in the same cycle, so each coefficient of the
state words has one write port. Assertions in the tile control check both
orderings in every simulation.

**Timing of a job.** A product that issues in cycle t reads its state
operand in cycle t + 1, and a residue whose last product issues in cycle t
can be read from cycle t + 10 (the last of the nine stages writes it at the
end of cycle t + 9). A slot keeps a four-bit mask of the destinations that
took a term in its last step, and a read of a state outside the mask gives 0.
Step 0 reads S(0,0) = 1 and the other states as 0, so no state word needs
clearing between pairs, and the tile sum is cleared by OP_READ and by the
tile's reset.

**Final products.** The column products follow step 27 at once and
accumulate onto the tile sum. For each output coefficient, slot A's four
products and then slot B's four form one job that starts from the tile sum.
At L = 1 and 2 each lane runs its coefficients in order. At L = 3 lanes 1 and
2 run coefficients 1 and 2 in cycles 4 to 11 of this phase, and lane 0 runs
coefficient 3 of slot A in cycles 0 to 3, coefficient 0 in cycles 4 to 11 and
coefficient 3 of slot B in cycles 12 to 15, from the tile sum that its first
half wrote. A cut job of step 27 whose last product issues in the last cycle
of its run makes coefficient 1 or 2 of slot B's indicator readable from cycle
9 of the phase. Slot B's products issue in cycles 8 to 11 with the indicator's
coefficients in the order 0, 1, 2, 3, so coefficients 1 and 2 are read in
cycles 10 and 11. Coefficients 0 and 3 are readable before the phase starts. The final combine costs no cycle. In step 27 the
terms bound for S(0,0) go to S(0,1) when e_28 = 1, and the column product
reads 0 as the indicator when h_28 = 1.

**Pair length.** A pair of columns runs for ``PAIR_CYCLES`` = 28 x
``STEP_CYCLES`` + ``MULT_CYCLES`` + ``FOLD_CYCLES`` + 4 + ``FINAL_CYCLES``
cycles, with ``FINAL_CYCLES`` = 32, 16 and 16 at L = 1, 2 and 3. The extra
cycles are the cycle in which START is taken, the final products and the drain
of the pipeline (9 cycles).

.. list-table::
   :header-rows: 1

   * - L
     - ``STEP_CYCLES``
     - ``PAIR_CYCLES``
   * - 1
     - 256
     - 7,210
   * - 2
     - 128
     - 3,610
   * - 3
     - 88
     - 2,490

No height pattern changes these figures, so the worst case of a round is also
its only case. The 88-cycle pair-step is the least for units of four products
on three lanes (ceil(64 / 3) = 22 units a lane), and a finer split into single
products would save 2 cycles a pair-step at the cost of cutting jobs at every
product.


Top operation
=============

**Stream in.** A packet carries one round, the challenge and then one value
per column. The stream enters a skid buffer. Challenge beats go to
the pair buffer of the weight generator and value beats to the value store.
The stream in takes challenge beats at two per 24 + ``MULT_CYCLES`` +
``FOLD_CYCLES`` = 30 cycles, the pace of the weight generator, so the
challenge of a packet takes about 840 cycles. A pair's four weight writes
wait for the sequencer's weight reads, so a pair can take up to four cycles
more while a round runs. Value beats follow at one per cycle once the last
challenge beat has left the skid buffer, and ``interface.rst`` gives the wait
before the second value beat at the port. N and
the round buffer of a packet are fixed in the cycle before its first beat is
accepted, and ENABLE is checked in that cycle too. A packet starts a round
only after its tlast, and only when it has exactly the right length and every
lane is canonical. The packet format, its checks and the gaps between packets
are given in ``interface.rst``.

**Weight generator.** For each challenge pair (zr_k, zi_k) the generator forms
zr_k zi_k (one extension product, 16 base products on its single lane) and
then the four weights with modular additions. It writes them to the weight
SRAM bank that belongs to the packet's round buffer. The stream in is held
back while the pair buffer is full.

**Round sequencer.** Rounds run in packet order. A round has ceil(N/32) pairs.
In pair q, tile t (t = 4 x row + column, row 0 at the south, column 0 at the
west) holds column y = 32q + 16s + t in slot s. A column with y >= N is sent
with h = e = 0 and v = 0, which contributes 0. For each pair the sequencer
sends 64 OP_HEIGHTS and OP_VALUE ops with the heights and values of the next
pair's 32 columns. Their loader starts in the cycle after OP_START, so the
first of them goes out two cycles after it. The four weights of bit k+1 go
out at offsets ``STEP_CYCLES`` / 2 + 1 to ``STEP_CYCLES`` / 2 + 4 of
pair-step k. The bit-0 weights of the next pair go
out in pair-step 27, or at once while no pair runs, so those of a round's
first pair are sent before its first START. Within a round each START follows
the one before by ``PAIR_CYCLES``. When the last pair of the round is
complete, the sequencer sends OP_READ, and the next round's first START
follows in the next cycle. Back-to-back rounds overlap, because the first
pair's operands and bit-0 weights of the next round are loaded during the last
pair of the round before.

**Result reduction.** The sixteen tile results are captured in the east strip
by a clock-gated register. The capture is started by the res_valid of tile
r1_c3 alone. The tiles run in lock step, so its pulse stands for all sixteen,
while an OR of all sixteen pulses would gather wires from across the array.
The sum is then formed one coefficient per cycle, four cycles per sum, in a
pipeline of four stages: select the coefficient, add groups of four tiles,
add the four group sums, fold. The adders are plain four-input adders without
reduction, 16 to 4 to 1. At the root one fold (2^31 = 2^24 - 1) and one
conditional subtraction of p give the canonical residue, because the folded
total is below 2^31 + 2^28 and so below 2p. The result register takes plain
enables. We use this tree rather than 15 two-input modular extension adders,
which cost 18,658 cells and took the top's own logic to 38,684 cells, over the
locked 34,000. This tree takes about 6,500 cells and gives the same sum.

**Stream out.** The output slice holds up to two sums. The sequencer holds
back the OP_READ of a later round while two sums are outstanding, that is
read out and not yet handed over on m_axis. The count frees its slot one
cycle after the handshake, so under back-pressure an OP_READ can come a cycle
later than the slot would allow. No sum is lost. The east strip, with the
reduction tree and the slice, takes a registered copy of the core reset
(``east_reset_n``) placed in the strip.


Memories
========

All nine SRAMs sit in the west strip of the top, each behind a wrapper
(``jsa_sram_256x32``, ``jsa_sram_256x128``). The kit's macro views are typical
only, so timing through them carries a 10% derate, and figures that rest on
them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Macro
     - Count
     - Content and addressing
   * - fakeram7_256x32
     - 4
     - Cumulative heights, 1,024 words. t(y) is in SRAM y mod 4 at address
       y / 4, so t(y-1) and t(y) are read in one cycle.
   * - fakeram_256x128
     - 4
     - Folded values, 1,024 words, as one or two round buffers (rule below).
   * - fakeram_256x128
     - 1
     - Weights, two banks. Bank b holds bit k, weight index {a,b} at address
       128b + 4k + {a,b}.

The value store follows one rule:

* With N <= 512 there are two round buffers. Buffer b is SRAMs 2b and 2b+1,
  and value y of the round is in SRAM 2b + y / 256 at address y mod 256. A
  packet loads into the free buffer while the round in the other buffer runs.
* With N > 512 there is one buffer of all four SRAMs, value y in SRAM y / 256
  at address y mod 256. A packet loads only when no round is pending or
  running.

The weight bank of a round is the parity of its round buffer, so the next
round's weights are written while the current round reads the other bank.
Each macro has one port. The sequencer has priority on every SRAM, and the
weight generator and a register read of the heights wait for a free cycle.

The kit's behavioural models OR each write into the stored word. We use our
own models of both macros (plain overwrite, the kit's pin names) in
simulation and sign-off. Read data are held by the wrapper, because the kit's
model drives X on the read port after a cycle with ce_in low. The SRAM inputs
need hold padding at FF (about 860 inputs), placed in the strip beside the
macros. The read-data hold registers of each wrapper are held to a fence just
past the pin edge of their macro.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Use
   * - clk
     - 943 ps
     - Core clock (1.06 GHz), the tiles and all of the top except the
       configuration side. Met at SS, 0.63 V, 100 C with OCV. Hold is met
       at FF as well.
   * - cfg_clk
     - 4 ns
     - Configuration clock (250 MHz), asynchronous to clk. Register port,
       ID register and the configuration half of the request crossing.

In func mode clk and cfg_clk run at these periods. Other periods are outside
this specification. Setup uncertainty is 3% of the period and hold
uncertainty 8 ps. There are two modes:

* func, with the periods above, scan_en = 0 and test_mode = 0,
* shift, with both clocks at 5 ns (200 MHz), scan_en = 1 and test_mode = 1.

The port budgets hold in both directions and are counted from the mean clock
arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - s_axis\_*
     - clk
     - 425 ps
   * - m_axis\_*
     - clk
     - 380 ps
   * - reg\_*
     - cfg_clk
     - 2.0 ns

A same-cycle answer on the register port would leave 4.0 - 2.0 - 2.0 - 0.12 =
-0.12 ns before any logic, so every register answer comes from flops one
cfg_clk cycle after the request is sampled.

Only these paths cross between clk and cfg_clk:

* the request level of the register crossing, raised on the cfg_clk side,
  with the address, write data and direction held stable in cfg_clk flops
  while it crosses,
* the answer level, raised on the core side, with the read data held stable
  in clk flops,
* each reset into the other domain.

The crossing is a four-phase handshake on these two levels. The request rises
only while the answer is seen low, and the request completes when the answer
is seen high. The request then falls, and the answer falls once the core side
sees it low. Each level passes a two-stage synchroniser (``jsa_sync``) whose
first stage is a non-scan kit flop. The held data are sampled only after the
level has been seen, so they are stable when taken (a qualified crossing).

Levels are used rather than toggles because of resets. With toggles, a core
reset cleared the return toggle 3 to 4 ns after the pin fell, while the
cfg_clk half learnt of the reset only 3 to 4 cfg_clk edges later. A request
issued in that window could be acknowledged with stale data. A reset can only
pull a level low, and so it never completes a request. Both halves of the
crossing are reset by either reset, and a request pending on the cfg_clk side
is issued again once the core reset has been released there.

Clock gates are ICG cells of the LVT library behind the wrapper
``jsa_clock_gate``, with the test enable on scan_en. Wide registers that load
rarely are gated. The stream-out registers take plain enables instead,
because their enables come from m_axis_tready, whose 380 ps input delay
leaves too little of the cycle for a clock gate. The result register of the
reduction tree takes plain enables as well.

Each tile lane gates its registers by pipeline stage. The products of a job
issue on consecutive cycles from job_start to job_last, so a flag that
job_start sets and job_last clears marks every cycle in which the operand
registers load. A valid flag follows each product to the accumulator, and the
last flag of a job follows its sum through the fold. These flags run on the
free clock and are cleared by the tile's reset, so every enable is known from
the first reset edge.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open while
   * - operand
     - a_q, b_q and their job flags
     - a job is in flight
   * - multiplier
     - sum_q, carry_q, product and their job flags
     - a product is in the operand registers or in sum_q and carry_q
   * - accumulator
     - acc_q
     - a product is in the product register
   * - fold
     - the four fold stages
     - a job's last sum is in acc_q or in the first three fold stages
   * - tile operand pins
     - op_slot_q, op_index_q, op_data_q
     - the pins carry OP_WEIGHT, or OP_HEIGHTS or OP_VALUE with op_select
   * - start, one a lane
     - the start select, start-from-sum flag and start coefficient
     - the lane's job starts
   * - result tag, one a stage and lane
     - a tag stage's destination fields
     - the job's last flag enters the stage

A stage that holds is never read, because the next stage loads only when a
product or a job's sum is there, and a job's first product starts from 0 or
from init_value. The two multiplier stages share one gate, so one of them can
load a stale value, which is overwritten before it is used. A lane's
result_valid comes from the last flag after the fold, because the fold's own
valid chain would hold its last bit on the gated clock. The pin gate takes its
enable from the pins, 600 ps after the clock. op_code_q and op_select_q stay
on the free clock, because the decode of another tile's operation reads them.
Only the last flags of the result tags shift on the free clock. The rest of a
tag is read only beside its last flag, so each stage loads it as the flag
comes in, one cycle in about nine.


Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and
released synchronously. The kit's scan flops have no asynchronous reset, so
the logic uses synchronous resets. Each pin enters a reset synchroniser
(``jsa_reset_sync``) in its own domain and a second one in the other domain.
A synchroniser has two non-scan stages with asynchronous clear, followed by
two more flops in its domain. The first of these is non-scan, because it
samples a signal that falls asynchronously. The last one is the internal
reset of that domain. The logic, and the flops of s_axis_tready,
m_axis_tvalid and reg_ack, take their synchronous reset from this flop. A port
therefore closes at the edge at which the logic behind it enters reset, and
every handshake output changes only at a clock edge. test_mode = 1 holds the
asynchronous clears inactive, so scan controls the internal resets.

The core reset reaches the tiles through a registered tree: a register in the
west strip, one in the channel west of each tile column and the tile's own
pin register. A tile enters and leaves reset 3 clk edges after the top's core
logic. The east strip (reduction tree and stream-out slice) takes its own
registered copy of the core reset, ``east_reset_n``, and enters and leaves
reset one clk edge after the rest of the core. m_axis_tvalid keeps the core
reset itself, so it closes with the other ports.

Edges are counted from the first edge of the named clock after the pin
changes. Where a pin change falls inside the setup window of that first edge,
each event can come one edge later (the second figure). In simulation, with
the pin changing away from an edge, the first figure holds.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Event
     - core_rst_n
     - cfg_rst_n
   * - Internal reset of the own domain low, after the pin falls
     - clk edge 2 (3)
     - cfg_clk edge 2 (3)
   * - Logic and port flags of the own domain reset. A handshake can still
       complete at this edge.
     - clk edge 3 (4)
     - cfg_clk edge 3 (4)
   * - Port flags sampled low from
     - clk edge 4 (5)
     - cfg_clk edge 4 (5)
   * - East strip reset
     - clk edge 4 (5)
     -
   * - Tile logic reset
     - clk edge 6 (7)
     -
   * - Half of the crossing in the other domain reset
     - cfg_clk edge 3 (4)
     - clk edge 3 (4)
   * - No core-side reg_ack sampled from
     - cfg_clk edge 4 (5)
     -
   * - Internal reset of the own domain high, after the pin rises
     - clk edge 4 (5)
     - cfg_clk edge 4 (5)
   * - First edge at which the own domain runs
     - clk edge 5 (6)
     - cfg_clk edge 5 (6)
   * - First edge at which the east strip runs
     - clk edge 6 (7)
     -
   * - First edge at which the tiles run
     - clk edge 8 (9)
     -
   * - First edge at which the other domain's half of the crossing runs
     - cfg_clk edge 5 (6)
     - clk edge 5 (6)
   * - Minimum time low
     - 16 clk cycles (15.1 ns) and 3 cfg_clk cycles
     - 4 cfg_clk cycles (16 ns) and 16 clk cycles

These cycle counts are those of the RTL and are checked by the reset runs of
the testbench. After a core reset, a request pending on the cfg_clk side is
issued afresh once its half of the crossing runs, and ``interface.rst``
(Resets at the ports) gives the edges of the new request and its
acknowledge.

The minimum lengths keep both halves of the request crossing in reset at one
time, so both levels are low together and the crossing restarts from idle.
The half in the slower domain enters reset at most 4 cfg_clk edges (16 ns)
after the pin falls. The half in the faster domain leaves reset no earlier
than 4 clk periods (3.8 ns) after the pin rises. The pin must therefore stay
low for at least 16 - 3.8 = 12.2 ns, and the lengths above leave about 3 ns of
margin. Any shorter pulse is still caught by the asynchronous clears and gives
each domain at least two edges of internal reset, but it is outside the rule
and is not allowed. The tile tree passes the reset pulse unchanged in length,
so it adds no length of its own. The outcome of each reset at the ports is
given in ``interface.rst``.


Scan
====

Every flop is a scan flop except these fourteen, all in the synchroniser
wrappers of the top:

* the two stages of each of the four reset synchronisers, eight
  DFFASRHQNx1, which need an asynchronous clear that the kit's scan flops
  lack,
* the first flop after each reset synchroniser, four DFFHQNx1, which sample
  a signal that falls asynchronously,
* the first stage of the request and answer synchronisers (request level in
  the clk domain, answer level in the cfg_clk domain), two DFFHQNx1, which
  sample the other clock's signal.

A tile has ``TILE_SCAN_CHAINS`` = 4 chains, all on clk. The top has
``TOP_SCAN_CHAINS`` = 20 chains. Chain 4r + c runs through chain c of the four
tiles of row r, from west to east. Chains 16 to 18 hold the top's core flops,
and chain 19 holds the configuration flops, so no chain mixes clocks. In the
RTL the tile's scan_in is unread and its scan_out tied to 0, and the top
threads chains 0 to 15 through the tiles. The chains are stitched in the
layout: by location after the first placement, and again along the clock tree
once it stands, so that consecutive flops share all of their clock path but
its last branches and shift needs little hold padding. The kit's scan flop has
only a QN output, so every stage inverts the scan data. The flow records the
polarity of each flop and ends an odd-length chain in an inverter, so scan_out
repeats scan_in. With 5,916 flops a tile chain holds 1,479 flops, and a top
chain through a row 5,916, which takes 29.6 us to load at 200 MHz.


Floorplan
=========

Outline limits
--------------

Each level's die area is held to a limit, which the sign-off reads as the
goal die_area_um2:

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Outline at L = 3
   * - jsa_tile
     - 9,400 um2
     - 68.904 x 136.08 um, 9,376.5 um2
   * - jsa
     - 250,500 um2
     - 412.614 x 606.42 um, 250,217 um2

The top steps the tile outline sixteen times, so the tile may not grow past its
limit without a new top floorplan.

Tile
----

The tile outline is fixed at release 1.1's: a die of 68.904 x 136.08 um (width
x height, 9,376.5 um2) with a core of 1,236 sites by 496 rows (66.744 x
133.92 um). Release 1.1 derived it from the synthesised cell area, plus the
growth of the flops into scan flops and the tap cells, at 58% utilization and
twice as tall as wide. It is no longer derived, so that a saving in cells shows
as lower utilization while the top keeps its tile sites, pins and bumps.

Every signal pin is on M4. The operand bus, rst_n, scan_en, test_mode and
scan_in enter on the west edge, and the clock pin sits at the middle of the
west edge. res_data, res_valid and scan_out leave on the east edge. Each bit of
op_data and res_data is level with the band of its bit (below). The data flow
is west to east, from the pin registers through the lanes and the state words
to the result register at the east edge.

The registers of the datapath words are placed by bit. The core height is cut
into 31 bands, bit 0 at the south, and each band holds that bit of all four
coefficients. This keeps the 48-to-1 state read mux and the operand muxes of
the lanes local. The slice script places the sliced registers before global
placement, in columns from west to east:

* the operand bus pin registers (op_data_q),
* the accumulator of lane 0,
* the operand registers of lane 0,
* the state words,
* the operand registers of lane 1,
* the accumulator of lane 1,
* the operand registers of lane 2,
* the accumulator of lane 2,
* the result register.

The logic is placed around them. After routing a script checks that every
sliced register is within 1.5 um of its site. Signals route on M2 to M5.

Top
---

At L = 3 the top die is 412.61 x 606.42 um (250,217 um2). From west to east
it holds the west strip (72 um), a channel of 10 um, four tile columns of
68.904 um with three channels between them, another channel of 10 um and the
east strip (15 um), 72 + 10 + 275.62 + 30 + 10 + 15 = 412.62 um. From south
to north it holds a margin of 24 um for the clock, reset and register port
entry, four tile rows of 136.08 um with three channels and a margin of 8 um,
24 + 544.32 + 30 + 8 = 606.32 um before rounding to the row grid. The tile
pitches are rounded down to the site, row and track grids, so a channel can
come out a little under 10 um. At L = 2 the die was 364.45 x 509.22 um.
The west strip is 72 um wide rather than 60 um, because at 60 um the weight
generator and the stream-in logic were squeezed beside the SRAMs. The
channels carry only routing, repeaters, clock buffers, the operand-bus
retiming registers and the reset-tree registers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Content
   * - West strip
     - The nine SRAMs in two columns along the west edge, mirrored so that
       their pins (one edge, M4) face east, with a 20 um gap at mid-height
       for the stream in. The fakeram_256x128 is 16.72 x 84 um and the
       fakeram7_256x32 is 8.36 x 42 um. The four value SRAMs form the outer
       column, two south and two north of the gap. The weight SRAM (south of
       the gap) and the four heights SRAMs (north of it) form the inner
       column. The read-data hold registers sit in fences beside each SRAM's
       pin edge. The stream in, weight generator, sequencer and the launch
       register lie east of the macros. The buffers of the stream inputs
       stand in a box 3 um wide at the west edge, in the gap between the
       SRAMs beside their pins. Every input is buffered before the first
       placement, and its port net is kept from repair.
   * - Register port
     - The south margin under the west strip holds the register port, the
       core half of the register crossing and the synchronisers of the
       configuration reset, beside the reg\_*, cfg_clk and cfg_rst_n pins
       and the input of chain 19.
   * - Tile array
     - 4 x 4 tiles, all in R0, with the channels above. Row 0 is at the
       south and column 0 at the west.
   * - East strip
     - Capture register of the tile results, the reduction tree, the
       stream-out slice and the register of ``east_reset_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - West
     - s_axis\_* at mid-height, in the gap between the SRAMs. scan_in[0] to
       scan_in[15], four at the middle of each tile row.
   * - East
     - m_axis\_* at mid-height. scan_out[0] to scan_out[15], four at the
       middle of each tile row.
   * - South
     - clk at the south end of the middle vertical channel. cfg_clk,
       cfg_rst_n, reg\_* and scan_in[16] to scan_in[19] under the west
       strip. core_rst_n, scan_en and test_mode under the channel between
       the west strip and the tiles. scan_out[16] to scan_out[19] in the
       east half.
   * - North
     - None.

The operand bus (124 data bits, op code, slot, index and one select line per
tile) leaves the west strip from the launch register, passes a retiming
register in the channel west of each tile column and is registered at the
tile's pins. Every tile sees an op three cycles after launch, so all tiles run
in lock step. A column register drives the same pin of the four tiles in its
column, so the column registers are held to the band between the middles of
tile rows 1 and 2, and the launch register to the same band at the east edge
of the west strip. Tile results are registered at the tile's east edge and
again in the east strip. No top-level path crosses more than about 290 um
between registers. Long wires run on M6 and M7 over the tiles, with repeaters
in the channels. The top routes signals on M2 to M7, and M8 and M9 carry only
power.

The clk trunk runs north from the port up the middle vertical channel,
branches along the middle horizontal channel and runs along each vertical
channel to two taps, between tile rows 0 and 1 and between rows 2 and 3. Each
tap drives the clock pins of its nearest tiles. Beside each tap stand the
root of a register tree, which clocks the ungated registers nearest it in the
strips and channels, and the root of a gate net, which feeds the clock gates
nearest it. Both are driven from the column stage, so a gated register sits
one tree below its gate, with no tree above the gate. Each group of sinks then takes
delay stages until its flops' mean arrival meets the latest group's. The
trunk's nets are routed first, on M6 and M7, with at most a fifth of detour.
Clock buffers sit only in channels and strips. The cfg_clk tree stays in the
west strip's south margin and the strip.


Power grid
==========

The static drop limit of 3% per rail is shared between the levels, because
their drops add:

* 1.0% in the tile, measured from its supply pins,
* 2.0% in the top, from the bumps to the tile pins and to the cells and SRAMs
  of the strips.

The tile has M1 and M2 rails on the cell rows and M5 straps (0.12 um wide at a
5.4 um pitch), which are its supply pins. The top has an M8 and M9 mesh, M7
straps every 10.8 um, M6 straps every 2.7 um that reach the tiles' M5 pins
and the strips, and M5 straps over the SRAMs' M4 supply pins. Its own supply
pins are on M9. The M6 straps stand twice as close as the tile's M5 pins so
that each pin takes a via every 2.7 um: with M6 every 5.4 um the top's drop
was 2.006% on VSS, worst on a tile pin midway between two M6 straps
(``runs/make-signoff-denser-grid.rst``).
The top is fed as the die feeds it, from bumps at a 50 um pitch for each rail,
each bump a source on the M9 strap under it. For the analysis each
fakeram_256x128 draws 2.0 mW and each fakeram7_256x32 0.7 mW, 12.8 mW for the
nine. The logic's activity is taken from the workload run of the testbench.


Threshold voltages
==================

LVT is the base flavour. SLVT is allowed on at most 25% of the cells at each
level and is kept to the paths that need it, checked by our own script. RVT
is used where it saves leakage without cost to timing, for example in the hold
buffers at the SRAM inputs and in the configuration domain.


Clock latency and skew
======================

The neighbouring engine and memory fabric balance their trees to the same
latency, so insertion delay and skew are bounded in both modes at SS and FF.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Limit
   * - Insertion delay, tile clock pin to tile flop
     - 350 ps
   * - Insertion delay, clk port to any flop
     - 595 ps
   * - Skew inside a tile
     - 80 ps
   * - Skew across the block
     - 100 ps

We split the latency as below, as late arrivals at SS with the OCV derate,
the figures that flat timing reads. The built column is release 1.1 (flat
timing of its layout, ``runs/release-1.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 48

   * - Part
     - Budget
     - Built
     - How it is built, and what sets it
   * - clk port to the tile clock pins
     - 340 ps
     - 314.6 to 329.6 ps
     - Six SLVT BUFx24 trunk stages (root, riser, middle, arm, column,
       tap) on M6 and M7 at the least width and twice the spacing, routed
       ahead of other nets, and an SLVT delay stage on some taps. The
       resistive trunk wires take about a third of it, the columns most
       (36 ps from the west column buffer to its far tap).
   * - Tile clock pin to the tile's flops
     - 215 ps
     - 171.4 to 203.7 ps
     - The tile's own tree
   * - clk port to the tile's flops
     - 555 ps
     - 486.1 to 533.0 ps
     -
   * - clk port to the strip and channel registers
     - the latest group's latest flop
     - 509 to 555.3 ps
     - Register trees and gate nets of SLVT buffers, rooted beside each
       tap and driven from the column stage, then delay stages until each
       group's latest flop is within 2 ps after the latest group's. The
       latest flop sits in the west strip's largest gated group, whose
       tree spreads over 39.5 ps.
   * - Left to the 595 ps limit
     - 40 ps
     - 39.7 ps
     - Flat timing against the clock stage's estimate, which read the
       latest flop 1.4 ps early (14.6 ps before the trunk took its
       spacing rule). The registers end 0.3 ps after the tiles' 555 ps.

In release 1.0 the balance set each group's mean, not its latest flop, and
the latest flop came at 587.8 ps with the tile pins at 339.4 to 363.9 ps. The
cause and the changes are in ``runs/clock-latency.rst``.

The block's skew is then the tile's own spread (about 32 ps), the spread of
the tile pins (about 15 ps) and the spread of the register groups below the
latest flop. Our latency and skew script measures every limit in the first
table, on the routed layouts, in func and shift at SS and FF.


Throughput and size
===================

At L = 3 a pair of columns takes ``PAIR_CYCLES`` = 2,490 cycles in every
tile, so a tile finishes a column every 1,245 cycles. Back to back, a round
takes ceil(N/32) x ``PAIR_CYCLES`` + 1 cycles, and the extra cycle is the
OP_READ. A 256-column round is therefore 8 pairs and 19,921 cycles, which
leaves 79 cycles within the 20,000 cycles that the goal of 60,000 for
round_cycles x lanes allows at L = 3. The same round takes 28,881 cycles at
L = 2 and 57,681 at L = 1.

The testbench measures these round periods at L = 3:

.. list-table::
   :header-rows: 1

   * - N
     - Pairs
     - Round period (cycles)
   * - 40
     - 2
     - 4,981
   * - 256
     - 8
     - 19,921
   * - 512
     - 16
     - 39,841

From idle, OP_START follows 70 cycles after a round is ready, and
m_axis_tvalid rises 16 cycles after OP_READ. With N > 512 a packet loads only
when no round is pending or running, so each round adds the load time of its
packet, about 1,400 cycles at N = 513.

The workload run of the testbench streams four back-to-back 256-column rounds.
It prints FIGURE round_cycles, the mean interval between round sums after the
first, and FIGURE lanes, read from the ID register. The goal is round_cycles x
lanes at most 60,000, and the run measures 19,921 x 3 = 59,763. Loading the
next packet (312 beats, about 840 cycles of challenge and 256 of values) and
forming its weights take far less than a round, so back-to-back rounds do not
wait for the stream in.

The plan estimated about 27,000 cells per tile and about 17,000 for the top's
own logic, against locked ceilings of 54,000 and 34,000. The lane count is set
at the first synthesis to the value whose tile comes nearest 27,000 cells. The
syntheses below are recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area
   * - Tile at L = 2, first synthesis
     - 18,811
     - 4,865
     - 3,061 um2
   * - Tile at L = 3, first synthesis
     - 31,501
     - 5,929
     - 4,817 um2
   * - Tile at L = 3, as built
     - 30,462
     - 5,880
     - 4,679 um2
   * - Tile at L = 3 with the clock gates of section Clocks and modes
     - 30,607
     - 5,916
     - 4,703 um2
   * - Top, own logic, synthesis at L = 2
     - 22,343
     - 6,931
     -

At L = 2 the tile lay 8,200 cells under the estimate, and at L = 3 it lies
4,500 over it, so L = 3 is the nearest lane count and we build it. The third
lane adds a multiplier, an accumulator, a fold, its own state read port and
weight select, and the longer schedule. The top's own logic is above its
estimate and within its ceiling.

RTL freeze
==========

The RTL is frozen again at three lanes, from commit ``d5ac4c9``. The change from two lanes came
from the first synthesis count, which put the two-lane tile 8,200 cells under the planned 27,000,
where three lanes come 3,500 over it (section Throughput and size). Both benches reach 100% of
the lines and branches that the sign-off command counts, the tile passes its mutation bars and
the top passes its control draw, and both levels were laid out from this RTL. The top's draw of
the whole design is below its bar (``signoff/pending``). The two-lane RTL had been frozen before
and was signed off at commit ``efbd7b1``. Any later RTL change needs a reason from a report, a review or
a failing test, and is named with it in the commit message.

After release 1.1 the tile's RTL changed once, for power: the clock gates of the lanes, the pin
registers, the start registers and the result tags (section Clocks and modes, commit
``3caf765``). The consumers that called for them are measured in ``runs/power-release-1.1.rst``.
The top's RTL is unchanged.
