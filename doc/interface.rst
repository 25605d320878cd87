==========
Interfaces
==========

The top, ``jsa``, is reached through three interfaces. Challenges and folded
values arrive on a 128-bit AXI4-Stream input, round sums leave on a 128-bit
AXI4-Stream output, and the heights and control are written over a
request/acknowledge register port on cfg_clk. Every port is sampled and
driven at the rising edge of its clock, and every output comes from a flop.
The tile, ``jsa_tile``, is reached only through the operand bus from the top.
Arithmetic, the walk, the clocks and the reset latencies are defined in
``specification.rst``.


Ports of jsa
============

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 9 8 53

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - clk
     - in
     - 1
     -
     - south
     - Core clock.
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - Core reset, active low.
   * - cfg_clk
     - in
     - 1
     -
     - south
     - Configuration clock, asynchronous to clk.
   * - cfg_rst_n
     - in
     - 1
     - async
     - south
     - Configuration reset, active low.
   * - s_axis_tdata
     - in
     - 128
     - clk
     - west
     - Stream in data, one challenge element or folded value per beat.
   * - s_axis_tvalid
     - in
     - 1
     - clk
     - west
     - Stream in beat valid.
   * - s_axis_tready
     - out
     - 1
     - clk
     - west
     - Stream in ready.
   * - s_axis_tlast
     - in
     - 1
     - clk
     - west
     - Last beat of a packet.
   * - m_axis_tdata
     - out
     - 128
     - clk
     - east
     - Round sum.
   * - m_axis_tvalid
     - out
     - 1
     - clk
     - east
     - Round sum valid.
   * - m_axis_tready
     - in
     - 1
     - clk
     - east
     - Stream out ready.
   * - m_axis_tlast
     - out
     - 1
     - clk
     - east
     - 1 with every round sum.
   * - reg_req
     - in
     - 1
     - cfg_clk
     - south
     - Register request.
   * - reg_we
     - in
     - 1
     - cfg_clk
     - south
     - 1 for a write, 0 for a read.
   * - reg_addr
     - in
     - 16
     - cfg_clk
     - south
     - Byte address. Bits [1:0] are ignored.
   * - reg_wdata
     - in
     - 32
     - cfg_clk
     - south
     - Write data.
   * - reg_ack
     - out
     - 1
     - cfg_clk
     - south
     - Acknowledge, a one-cycle pulse.
   * - reg_rdata
     - out
     - 32
     - cfg_clk
     - south
     - Read data, valid in the acknowledge cycle of a read.
   * - scan_en
     - in
     - 1
     -
     - south
     - Scan shift enable, also the test enable of every clock gate.
   * - test_mode
     - in
     - 1
     -
     - south
     - Holds the asynchronous clears of the reset synchronisers inactive.
   * - scan_in
     - in
     - 20
     - clk, cfg_clk
     - west, south
     - Scan chain inputs. Bit 4r + c is chain c of tile row r and enters on
       the west edge at that row. Bits 16 to 18 are the top's core chains and
       bit 19 the configuration chain, which is the only one on cfg_clk. These
       four enter on the south edge.
   * - scan_out
     - out
     - 20
     - clk, cfg_clk
     - east, south
     - Scan chain outputs, numbered as scan_in. Tied to 0 in the RTL where
       not threaded through the tiles.

In the func mode scan_en and test_mode are 0. After a reset of both domains,
s_axis_tready, m_axis_tvalid, m_axis_tlast and reg_ack are known (0 or 1).

The budgets of the clocked ports are those of ``specification.rst`` (section
Clocks and modes). Each counts from the rising edge of the port's clock at the
clock pin of one reference register of jsa. We place it by the sign-off
command's rule for port budgets:

* Only the registers of jsa itself count, all of them flops. The tiles and
  the SRAMs are macros at this level, so none of their flops count, and
  clock gates are left out.
* The arrival at a register is that of the clock edge at its clock pin,
  through the built clock tree with the SDC's derates, midway between the
  early and the late arrival.
* The reference is the register whose arrival is nearest the mean of these
  arrivals. It is chosen for each clock on its own, in each mode (func and
  shift) and at each corner (SS, TT and FF), with that corner's extracted
  parasitics.
* Setup is timed against the late arrival at the reference and hold against
  the early one, for inputs and outputs alike.

Flat timing of the whole block (``scripts/flat_timing.tcl``) counts from the
same register, so the tiles' flops do not move the reference there either.


Stream in
=========

A packet carries one round. N is the value that COLUMNS holds in the clk
cycle before the one in which the packet's first beat is accepted.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Beat
     - Content
   * - 2k, for k = 0 to 27
     - zr_k
   * - 2k + 1, for k = 0 to 27
     - zi_k
   * - 56 + y, for y = 0 to N-1
     - v_y, the folded value of column y
   * - 55 + N
     - The last beat, with s_axis_tlast = 1

Each beat is one extension element, coefficient j in bits [32j+31:32j]. A
lane is canonical when its 32-bit value is below p, which implies that bit
32j+31 is 0.

A packet starts with the first beat accepted after the previous packet's
tlast, or after a core reset, and only s_axis_tlast ends it. A packet is
accepted, and its round runs, only if both of these hold:

* it has exactly 56 + N beats,
* every lane of every beat is canonical.

Otherwise the whole packet is discarded at its tlast. No round runs and no sum
is sent. LENGTH_ERROR is set for a wrong length and VALUE_ERROR for a
non-canonical lane (both when both apply), and DISCARDED is incremented once.
The discard is made at the clk edge at which the tlast beat leaves the skid
buffer, 1 to 33 edges after the edge that accepts the tlast. A tlast beat
leaves at the next edge unless it waits behind a challenge beat for the
weight generator, as with the tlast on beats 3 to 56 of a packet streamed
without gaps. It then leaves 29 edges after it is accepted, or up to 33 when
the sequencer reads the weight SRAM during the generator's weight writes.
From the discard edge the packet no longer counts in BUSY, and at the next
edge LENGTH_ERROR, VALUE_ERROR and DISCARDED change, at most 34 clk cycles
after the tlast is accepted. Up to the discard edge the packet holds BUSY at
1, so a COLUMNS or HEIGHT write made in that time is refused.
Beats past 56 + N are dropped and not written, but their lanes are still
checked. A packet with no tlast goes on until one arrives. The block recovers
at the next packet with no other action.

s_axis_tready comes from a flop and does not depend on s_axis_tvalid. It is
low

* while the core is in reset,
* at a packet boundary, while ENABLE = 0 or no round buffer is free for a
  packet of COLUMNS values,
* while the skid buffer or the challenge pair buffer is full.

ENABLE is checked only at packet boundaries, in the same cycle as N, so
clearing it does not stop a packet that has started. Gaps in s_axis_tvalid
are allowed anywhere in a packet.

Challenge beats are taken at the pace of the weight generator
(``specification.rst``, Top operation). Value beats are taken at one per
cycle once the last challenge beat has left the skid buffer. Until then the
first value beat waits there and s_axis_tready is low, for at most 32 cycles:
the second value beat is taken 29 clk cycles after the first, or up to 33
when the sequencer reads the weight SRAM during the weight generator's four
writes of the last challenge pair. A first beat is taken only into an empty
skid buffer with the parser idle. After the tlast of an accepted packet
s_axis_tready is low for at least three cycles, and after the tlast of a
discarded packet for at least two.


Stream out
==========

The block sends one beat for every accepted packet, in packet order. It
carries the round sum, coefficient j in bits [32j+30:32j], bit 32j+31 = 0,
with m_axis_tlast = 1. m_axis_tvalid does not depend on m_axis_tready. Once
it is high it stays high, with m_axis_tdata stable, until the handshake. A
core reset is the only exception (see below). STATUS.SUMS is incremented one
clk cycle after every handshake.

While m_axis_tready is low the output slice holds up to two sums. The
sequencer then holds back the OP_READ of a later round, rounds stop at their
last pair and, once the round buffers are full, s_axis_tready falls. No sum is
lost and the order is kept. The sequencer counts a sum as delivered one cycle
after its handshake, so after back-pressure the next OP_READ can come one
cycle later than the free slot would allow.

With m_axis_tready high and no round ahead of it, the sum of a round leaves
within ceil(N/32) x ``PAIR_CYCLES`` + 2,000 clk cycles after its tlast.


Register port
=============

Protocol
--------

The host raises reg_req with reg_we, reg_addr and reg_wdata, and holds all
four stable until it samples reg_ack = 1. reg_ack is a one-cycle pulse from a
flop, and reg_rdata comes from flops and is valid in the same cycle. At the
edge where the host samples reg_ack = 1 the port ignores reg_req. From the next
edge a new request can be sampled, so requests can follow back to back. There
is one request at a time. reg_rdata is meaningful only in the acknowledge
cycle of a read. Edges below are cfg_clk edges, and the edge that samples the
request is edge 1.

The ID register and addresses outside the map are answered on the
configuration side, one cfg_clk cycle after the request is sampled:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Host
     - Port
   * - 1
     - reg_req = 1 with address and data, set up before edge 1
     - Samples the request.
   * - 2
     -
     - reg_ack = 1 and reg_rdata valid until edge 3.
   * - 3
     - Samples reg_ack = 1, then drops reg_req or sets up the next request.
     - reg_ack = 0. reg_req is ignored.
   * - 4
     -
     - Can sample the next request.

CONTROL, STATUS, COLUMNS and the heights are on the core side and are reached
through a four-phase request and answer crossing on two levels:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Domain
     - Step
   * - cfg_clk, edge 1
     - The request is sampled. Address, write data and direction are loaded
       into holding flops.
   * - cfg_clk
     - The request level rises, once the answer level is seen low.
   * - clk
     - The request level passes two synchroniser stages. The core side takes
       the held fields and makes the access (a heights access waits for a
       free SRAM cycle), loads the read data into flops and raises the answer
       level in the next cycle.
   * - cfg_clk
     - The answer level passes two synchroniser stages. At the edge at which
       it is seen high, reg_ack = 1 with the held read data, and the request
       level falls.
   * - cfg_clk
     - The host samples reg_ack = 1, and the port ignores reg_req at that
       edge, as for the ID register.
   * - clk
     - The core side sees the request low and lowers the answer level.

A core-side access is made in the core before it is acknowledged. Its latency
depends on the phase of the two clocks and, for the heights, on the
sequencer:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Edge at which the host samples reg_ack = 1
   * - ID, unmapped address
     - 3
   * - CONTROL, STATUS, COLUMNS
     - 6 or 7, depending on the phase
   * - HEIGHT[y], SRAM free
     - 7
   * - HEIGHT[y], SRAM held by the sequencer
     - at most one clk cycle later
   * - HEIGHT[y] write, refused
     - 6 or 7, as CONTROL

Outside resets every request is acknowledged within 32 cfg_clk cycles, and a
host should rely only on this bound.

Register map
------------

Addresses are byte addresses of 32-bit registers, and the two low address
bits are not decoded. An address outside the map is answered on the
configuration side. A read of it returns 0 and a write to it is ignored. Both
are acknowledged. Writes to RO registers and fields are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 60

   * - Address
     - Name
     - Side
     - Content
   * - 0x0000
     - ID
     - cfg
     - Identification, RO.
   * - 0x0004
     - CONTROL
     - core
     - Enable of the stream in.
   * - 0x0008
     - STATUS
     - core
     - State, errors and counters.
   * - 0x000C
     - COLUMNS
     - core
     - Column count N.
   * - 0x1000 + 4y
     - HEIGHT[y]
     - core
     - Cumulative height t(y), y = 0 to 1023 (0x1000 to 0x1FFC).
   * - any other
     -
     - cfg
     - Reads 0.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 10 14 36

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ID
     - [31:16]
     - CODE
     - RO
     - 0x4A53
     - Block code.
   * - ID
     - [15:8]
     - TILES
     - RO
     - 16
     - Tile count.
   * - ID
     - [7:0]
     - LANES
     - RO
     - L (3)
     - Multiplier lanes per tile. ID reads 0x4A531003 at L = 3.
   * - CONTROL
     - [0]
     - ENABLE
     - RW
     - 0
     - 1 lets the stream in start a packet. Checked at packet boundaries.
   * - STATUS
     - [0]
     - BUSY
     - RO
     - 0
     - A packet or a round is in progress (see below).
   * - STATUS
     - [1]
     - LENGTH_ERROR
     - W1C
     - 0
     - A packet was discarded for its length.
   * - STATUS
     - [2]
     - VALUE_ERROR
     - W1C
     - 0
     - A packet was discarded for a non-canonical lane.
   * - STATUS
     - [3]
     - REFUSED
     - W1C
     - 0
     - A write of COLUMNS or HEIGHT was refused.
   * - STATUS
     - [15:8]
     - SUMS
     - RO
     - 0
     - Round sums handed over on m_axis, mod 256, counted one clk cycle after
       the handshake.
   * - STATUS
     - [23:16]
     - DISCARDED
     - RO
     - 0
     - Packets discarded, mod 256.
   * - COLUMNS
     - [10:0]
     - N
     - RW
     - 1
     - Column count, 1 to 1024.
   * - HEIGHT[y]
     - [28:0]
     - T
     - RW
     - undefined
     - t(y), at most 2^28. The SRAM holds no reset value, and a height
       reads undefined until it is written.

Bits outside the listed fields read 0. BUSY is 1 while any of these holds:

* a beat is in the skid buffer,
* a packet is being parsed,
* an accepted packet waits for its last weights,
* a round is pending or running,
* a round's sum is on its way from the tiles to the output slice.

BUSY falls one clk cycle after the sum has entered the output slice. A sum
waiting in the slice does not count.

A write of COLUMNS or HEIGHT is refused when any of these holds:

* BUSY = 1 in the clk cycle in which the write is made,
* the 32-bit write value is 0 or above 1,024 (COLUMNS), or above 2^28
  (HEIGHT). All 32 bits are compared.

A refused write changes nothing, sets REFUSED and is acknowledged normally.
COLUMNS and the heights can be read at any time.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - COLUMNS or HEIGHT write while BUSY = 1
     - Refused.
   * - COLUMNS or HEIGHT write and the first beat of a packet
     - Ordered by clk edges. Writes are refused from the edge after the one
       that accepts the first beat. A height written before that applies to
       the packet's round. The packet takes N from the cycle before the one
       in which its first beat is accepted, so a COLUMNS write that lands at
       the accepting edge or the edge before it is made but applies from the
       next packet on.
   * - Packet at a boundary while ENABLE = 0 or no round buffer is free
     - s_axis_tready stays low and the packet waits.
   * - CONTROL.ENABLE cleared during a packet
     - The packet and all rounds go on. s_axis_tready falls at the next
       packet boundary.
   * - STATUS write of 1 to a flag in the cycle in which the flag is set
     - The flag stays set.
   * - Packet shorter or longer than 56 + N beats
     - Discarded at its tlast. The next beat starts a new packet.
   * - Packet with a non-canonical lane
     - Discarded at its tlast.
   * - Back-pressure on the stream in
     - No effect on any result. Beats wait.
   * - Back-pressure on the stream out
     - Up to two sums are held, then rounds and the stream in wait. No sum
       is lost.
   * - Heights read while the sequencer reads the heights SRAMs
     - The register read waits for a free cycle and returns the stored t(y).
   * - COLUMNS or heights read during a round
     - Allowed. It returns the register or SRAM content, which a round
       cannot change.
   * - Register request and a reset
     - See the next section.


Resets at the ports
===================

A port closes (s_axis_tready, m_axis_tvalid or reg_ack low) at the same
clock edge at which the logic of its domain enters reset, edge 3 after the
pin falls. The east strip follows one edge later, while m_axis_tvalid is
already held low. Every handshake output therefore changes only at a clock
edge, and no port accepts a transfer while the logic behind it is in reset.
Because the ready and valid flags fall just after that edge, a handshake can
still complete at the edge itself:

* a beat accepted at that edge or before it belongs to the interrupted
  packet, which is discarded without a tlast check and without counting,
* a sum whose handshake falls on that edge has been delivered, and a sum
  offered but not taken is withdrawn and lost,
* a reg_ack sampled at that edge completes its request. This holds for a
  core-side request too when the core is reset, because the answer level was
  raised before the reset, and no core-side reg_ack is sampled from cfg_clk
  edge 4.

The edges themselves and the minimum reset lengths are in the reset table of
``specification.rst``.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Item
     - core_rst_n alone
     - cfg_rst_n alone
     - Both
   * - Stream in
     - Closed. A loading packet is lost. After release s_axis_tready stays
       low until ENABLE is written 1, and the next accepted beat is a first
       beat. If the source goes on with the rest of the packet, those beats
       form a packet of their own, which is discarded at its tlast for its
       length.
     - Unaffected.
     - As for core_rst_n.
   * - Stream out
     - Closed. Held sums are lost.
     - Unaffected.
     - As for core_rst_n.
   * - Rounds
     - Pending and running rounds are aborted, and no sums are sent for
       them.
     - Go on, and their sums are sent.
     - Aborted.
   * - ID access
     - Answered normally.
     - Closed. reg_req is ignored until release.
     - Closed until the configuration side is released.
   * - Core-side request
     - A pending or new request stays unacknowledged until the core reset
       is released in the cfg_clk domain. It is then issued afresh: the
       request level rises at cfg_clk edge 5 after core_rst_n rises, in
       place of edge 2 of a new request, so CONTROL, STATUS and COLUMNS are
       acknowledged at edge 9 or 10. A pending
       write can be made twice (before and after the reset) with no other
       effect.
     - A pending request is dropped and never acknowledged. A write was made
       once or not at all.
     - A pending request is dropped. A later one waits for the core as in
       the first column.
   * - CONTROL, STATUS, COLUMNS
     - Reset values.
     - Kept.
     - Reset values.
   * - Heights
     - Kept.
     - Kept.
     - Kept.

The heights survive because they are held in SRAM, which has no reset. A
request raised while the configuration side is in reset, or in the first
cfg_clk cycle after cfg_rst_n rises, is sampled at the first edge at which
the configuration side runs, cfg_clk edge 5. An ID request raised at the
release is therefore acknowledged at edge 7. After a core reset the host must
set ENABLE again, and COLUMNS unless N = 1, before the next packet.


Ports of jsa_tile
=================

All inputs are registered at the pins, and res_data and res_valid come from
flops at the east edge. The tile's supply pins are M5 straps.

.. list-table::
   :header-rows: 1
   :widths: 13 6 16 8 10 47

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - clk
     - in
     - 1
     -
     - west, middle
     - Core clock.
   * - rst_n
     - in
     - 1
     - clk
     - west
     - Synchronous reset, active low, from the top's reset tree. The tile's
       logic is in reset from the edge after its pin register holds 0.
   * - scan_en
     - in
     - 1
     -
     - west
     - Scan shift enable and clock gate test enable.
   * - test_mode
     - in
     - 1
     -
     - west
     - Test mode, unused inside the tile.
   * - scan_in
     - in
     - TILE_SCAN_CHAINS (4)
     - clk
     - west
     - Scan chain inputs, unread in the RTL and stitched in the layout.
   * - scan_out
     - out
     - TILE_SCAN_CHAINS (4)
     - clk
     - east
     - Scan chain outputs, tied to 0 in the RTL and stitched in the layout.
   * - op_code
     - in
     - 3
     - clk
     - west
     - Operation, ``jsa_pkg::op_code_t``.
   * - op_slot
     - in
     - 1
     - clk
     - west
     - Slot for OP_HEIGHTS and OP_VALUE, bank for OP_WEIGHT.
   * - op_index
     - in
     - 2
     - clk
     - west
     - Weight index {a,b} for OP_WEIGHT.
   * - op_data
     - in
     - 124
     - clk
     - west
     - Operand, datapath format.
   * - op_select
     - in
     - 1
     - clk
     - west
     - This tile is addressed, for OP_HEIGHTS and OP_VALUE only.
   * - res_data
     - out
     - 124
     - clk
     - east
     - Tile sum, valid with res_valid.
   * - res_valid
     - out
     - 1
     - clk
     - east
     - One-cycle pulse.

Operand bus
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - Op
     - Action
   * - 0
     - OP_NOP
     - None.
   * - 1
     - OP_WEIGHT
     - Broadcast. Weight bank op_slot, entry op_index, is loaded with op_data.
   * - 2
     - OP_HEIGHTS
     - With op_select = 1, the shadow operands of slot op_slot get
       h = op_data[60:32] and e = op_data[28:0].
   * - 3
     - OP_VALUE
     - With op_select = 1, the shadow operand v of slot op_slot gets op_data.
   * - 4
     - OP_START
     - Broadcast. Both slots copy their shadow operands to the active ones and
       take the start state, and the pair runs.
   * - 5
     - OP_READ
     - Broadcast. res_data gets the tile sum with a res_valid pulse, and the
       tile sum is cleared.
   * - 6, 7
     -
     - Treated as OP_NOP.

After reset the tile is idle, res_valid is 0 and the tile sum is 0. The
weight banks and shadow operands are undefined until written. Bits of op_data
that an op does not name are ignored. A pair runs 28 pair-steps. Step
k of slot A is followed by step k of slot B, and step k reads weight bank
k mod 2. After step 27 each slot forms its final combine and v times the
indicator, and both products are added into the tile sum.

Timing contract
---------------

Cycles are counted at the tile's pin registers. S is the cycle in which
OP_START sits in the pin register, and S' the cycle of the next OP_START. The
tile is idle before its first START and from S + ``PAIR_CYCLES`` of its last
START.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Op
     - Allowed cycles
   * - OP_WEIGHT, bit 0 of the first pair of a run of pairs, bank 0
     - Any cycle while the tile is idle.
   * - OP_WEIGHT, bit k+1 mod 28 (bit 0 of the next pair after step 27),
       bank (k+1) mod 2, for k = 0 to 27
     - S + k x ``STEP_CYCLES`` + 16 to S + (k+1) x ``STEP_CYCLES`` - 16.
   * - OP_HEIGHTS, OP_VALUE for the next pair
     - S + 1 to S' - 2. While the tile is idle, any cycle up to S' - 2.
   * - OP_START
     - S' >= S + ``PAIR_CYCLES``.
   * - OP_READ, in cycle R
     - While idle, that is R >= S + ``PAIR_CYCLES`` of the last pair.

At S + ``PAIR_CYCLES`` both products of the pair are in the tile sum. For
OP_READ in cycle R, res_valid is 1 in cycle R + 1 with res_data holding the
tile sum (datapath format), and the tile sum is 0 from then on. res_data is
meaningful only with res_valid. The top keeps to this contract, and the tile
may check it with assertions in simulation. An op outside its window has no
defined result.
