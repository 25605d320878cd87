// Invariants that tie the gold sequencer's in_flight count to the read on its way.
module read_path_invariants
  import jsa_pkg::*;
(
  input logic                               core_reset_n,
  input logic                               strip_reset_n,
  input logic                               east_reset_n,
  input logic                               column_reset_n,
  input logic                               tile_reset_n,
  input logic [1:0]                         in_flight,
  input logic                               round_started,
  input logic [$clog2(PAIR_CYCLES + 1)-1:0] pair_cycle,
  input op_code_t                           memory_code,
  input op_code_t                           data_code,
  input op_code_t                           launch_code,
  input op_code_t                           column_code,
  input op_code_t                           tile_code,
  input logic                               tile_valid,
  input logic                               selecting,
  input logic [3:0]                         stage_valid,
  input logic                               sum_valid,
  input logic                               arrival_seen
);

  // A read arrives 16 cycles after read_go, and a START can issue in the cycle after it.
  localparam int LAST_ARRIVAL = 15;             // last pair_cycle with a read on its way

  // READ PATH
  logic read_on_way;
  logic resetting;

  assign read_on_way = memory_code == OP_READ || data_code == OP_READ || launch_code == OP_READ ||
                       column_code == OP_READ || tile_code == OP_READ || tile_valid || selecting ||
                       stage_valid != '0 || sum_valid || arrival_seen;
  assign resetting = !core_reset_n || !strip_reset_n || !east_reset_n || !column_reset_n ||
                     !tile_reset_n;

  // INVARIANTS
  // The reset tree clears the sequencer first, so a read can outlive its count by a few cycles of
  // reset. It is then cleared by the later copies, before any of them is released.
  always_comb begin
    assert (in_flight <= 2'd1);
    assert (in_flight == 2'd0 || read_on_way);
    assert (in_flight != 2'd0 || !read_on_way || resetting);
    assert (!round_started || pair_cycle <= LAST_ARRIVAL || !read_on_way);
  end

endmodule

bind read_path_check read_path_invariants u_invariants (
  .core_reset_n   (g_side[0].core_reset_n),
  .strip_reset_n  (g_side[0].strip_reset_n),
  .east_reset_n   (g_side[0].east_reset_n),
  .column_reset_n (g_side[0].tile_reset_n[LEAD_COLUMN]),
  .tile_reset_n   (g_side[0].u_lead_tile.reset_n_q),
  .in_flight      (g_side[0].g_gold.u_sequencer.in_flight),
  .round_started  (g_side[0].g_gold.u_sequencer.round_started),
  .pair_cycle     (g_side[0].g_gold.u_sequencer.pair_cycle),
  .memory_code    (g_side[0].g_gold.u_sequencer.memory_stage.code),
  .data_code      (g_side[0].g_gold.u_sequencer.data_stage.code),
  .launch_code    (g_side[0].u_operand_bus.launch_code),
  .column_code    (g_side[0].u_operand_bus.g_column[LEAD_COLUMN].code),
  .tile_code      (g_side[0].u_lead_tile.op_code_q),
  .tile_valid     (g_side[0].tile_valid[LEAD_TILE]),
  .selecting      (g_side[0].u_reduce.selecting),
  .stage_valid    (g_side[0].u_reduce.stage_valid),
  .sum_valid      (g_side[0].sum_valid),
  .arrival_seen   (g_side[0].g_gold.u_sequencer.arrival_seen)
);
