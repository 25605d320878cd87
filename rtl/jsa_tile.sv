// Walk tile: two columns in flight on LANES multiplier lanes.
module jsa_tile
  import jsa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,
  input  op_code_t                    op_code,
  input  logic                        op_slot,
  input  logic [1:0]                  op_index,
  input  logic [EXT_W-1:0]            op_data,
  input  logic                        op_select,
  output logic [EXT_W-1:0]            res_data,
  output logic                        res_valid
);

  localparam int STATE_BANKS = 3;
  localparam int FIELDS = STATE_BANKS * 4 * 4;

  if (LANES < 1 || LANES > 3) begin : g_lane_check
    $fatal(1, "jsa_tile is built for LANES = 1, 2 or 3");
  end

  // Scan chains are stitched in the layout, and test_mode has no use inside the tile. scan_en
  // goes to the clock gates without a pin register, since a scan flop on it would shift itself.
  assign scan_out = '0;

  // PIN REGISTERS
  logic                reset_n_q;
  op_code_t            op_code_q;
  logic                op_slot_q;
  logic [1:0]          op_index_q;
  logic [EXT_W-1:0]    op_data_q;
  logic                op_select_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      op_code_q <= OP_NOP;
    end else begin
      op_code_q <= op_code;
    end
  end

  always_ff @(posedge clk) begin
    op_select_q <= op_select;
  end

  // The operand fields are read only with OP_WEIGHT and with OP_HEIGHTS or OP_VALUE for this
  // tile, so they load only then. op_select_q stays on the free clock, because the decode of
  // another tile's OP_HEIGHTS or OP_VALUE reads it.
  logic operand_clk;

  jsa_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (op_code == OP_WEIGHT || (op_select && (op_code == OP_HEIGHTS || op_code == OP_VALUE))),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    op_slot_q <= op_slot;
    op_index_q <= op_index;
    op_data_q <= op_data;
  end

  // CONTROL
  logic [1:0]                         shadow_height_write;
  logic [1:0]                         shadow_value_write;
  logic                               pair_start;
  logic [HEIGHT_W-1:0]                first_start_height;
  logic [HEIGHT_W-1:0]                first_end_height;
  logic [1:0][HEIGHT_W-1:0]           start_height;
  logic [1:0][HEIGHT_W-1:0]           end_height;
  logic [1:0][EXT_W-1:0]              active_value;
  logic [LANES-1:0][FIELDS-1:0]       read_select;
  logic [LANES-1:0]                   read_one;
  logic [LANES-1:0][COEF_W-1:0]       read_coefficient;
  logic [LANES-1:0][FIELDS-1:0]       init_select;
  logic [LANES-1:0][COEF_W-1:0]       init_state;
  logic [FIELDS-1:0]                  state_write;
  logic [3:0][COEF_W-1:0]             write_data;
  logic [LANES-1:0][EXT_W-1:0]        b_word;
  logic [LANES-1:0][3:0]              b_select;
  logic [LANES-1:0]                   wrap;
  logic [LANES-1:0]                   job_start;
  logic [LANES-1:0]                   job_last;
  logic [LANES-1:0]                   job_init;
  logic [LANES-1:0][COEF_W-1:0]       init_value;
  logic [LANES-1:0]                   lane_valid;
  logic [LANES-1:0][COEF_W-1:0]       lane_result;

  jsa_tile_ctrl u_ctrl (
    .clk                 (clk),
    .reset_n             (reset_n_q),
    .scan_en             (scan_en),
    .op_code             (op_code_q),
    .op_slot             (op_slot_q),
    .op_index            (op_index_q),
    .op_data             (op_data_q),
    .op_select           (op_select_q),
    .shadow_height_write (shadow_height_write),
    .shadow_value_write  (shadow_value_write),
    .pair_start          (pair_start),
    .first_start_height  (first_start_height),
    .first_end_height    (first_end_height),
    .start_height        (start_height),
    .end_height          (end_height),
    .active_value        (active_value),
    .read_select         (read_select),
    .read_one            (read_one),
    .init_select         (init_select),
    .init_state          (init_state),
    .state_write         (state_write),
    .write_data          (write_data),
    .b_word              (b_word),
    .b_select            (b_select),
    .wrap                (wrap),
    .job_start           (job_start),
    .job_last            (job_last),
    .job_init            (job_init),
    .init_value          (init_value),
    .lane_valid          (lane_valid),
    .lane_result         (lane_result),
    .res_data            (res_data),
    .res_valid           (res_valid)
  );

  // WALK STATE
  jsa_tile_state u_state (
    .clk                 (clk),
    .scan_en             (scan_en),
    .op_data             (op_data_q),
    .shadow_height_write (shadow_height_write),
    .shadow_value_write  (shadow_value_write),
    .pair_start          (pair_start),
    .read_select         (read_select),
    .read_one            (read_one),
    .read_coefficient    (read_coefficient),
    .init_select         (init_select),
    .init_state          (init_state),
    .state_write         (state_write),
    .write_data          (write_data),
    .first_start_height  (first_start_height),
    .first_end_height    (first_end_height),
    .start_height        (start_height),
    .end_height          (end_height),
    .active_value        (active_value)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    jsa_tile_lane u_lane (
      .clk           (clk),
      .reset_n       (reset_n_q),
      .scan_en       (scan_en),
      .a_coefficient (read_coefficient[lane]),
      .b_word        (b_word[lane]),
      .b_select      (b_select[lane]),
      .wrap          (wrap[lane]),
      .job_start     (job_start[lane]),
      .job_last      (job_last[lane]),
      .job_init      (job_init[lane]),
      .init_value    (init_value[lane]),
      .result_valid  (lane_valid[lane]),
      .result        (lane_result[lane])
    );
  end

endmodule
