// Tile control against its mutant, every output in every cycle, with no input constraint.
module tile_ctrl_check
  import jsa_pkg::*;
#(
  localparam int FIELDS = 48
) (
  input logic                         clk,
  input logic                         reset_n,
  input logic                         scan_en,
  input op_code_t                     op_code,
  input logic                         op_slot,
  input logic [1:0]                   op_index,
  input logic [EXT_W-1:0]             op_data,
  input logic                         op_select,
  input logic [HEIGHT_W-1:0]          first_start_height,
  input logic [HEIGHT_W-1:0]          first_end_height,
  input logic [1:0][HEIGHT_W-1:0]     start_height,
  input logic [1:0][HEIGHT_W-1:0]     end_height,
  input logic [1:0][EXT_W-1:0]        active_value,
  input logic [LANES-1:0][COEF_W-1:0] init_state,
  input logic [LANES-1:0]             lane_valid,
  input logic [LANES-1:0][COEF_W-1:0] lane_result
);

  typedef struct packed {
    logic [1:0]                   shadow_height_write;
    logic [1:0]                   shadow_value_write;
    logic                         pair_start;
    logic [LANES-1:0][FIELDS-1:0] read_select;
    logic [LANES-1:0]             read_one;
    logic [LANES-1:0][FIELDS-1:0] init_select;
    logic [FIELDS-1:0]            state_write;
    logic [3:0][COEF_W-1:0]       write_data;
    logic [LANES-1:0][EXT_W-1:0]  b_word;
    logic [LANES-1:0][3:0]        b_select;
    logic [LANES-1:0]             wrap;
    logic [LANES-1:0]             job_start;
    logic [LANES-1:0]             job_last;
    logic [LANES-1:0]             job_init;
    logic [LANES-1:0][COEF_W-1:0] init_value;
    logic [EXT_W-1:0]             res_data;
    logic                         res_valid;
  } outputs_t;

  outputs_t gold;
  outputs_t mutant;

  jsa_tile_ctrl u_gold (
    .clk, .reset_n, .scan_en, .op_code, .op_slot, .op_index, .op_data, .op_select,
    .first_start_height, .first_end_height, .start_height, .end_height, .active_value,
    .init_state, .lane_valid, .lane_result,
    .shadow_height_write (gold.shadow_height_write),
    .shadow_value_write  (gold.shadow_value_write),
    .pair_start          (gold.pair_start),
    .read_select         (gold.read_select),
    .read_one            (gold.read_one),
    .init_select         (gold.init_select),
    .state_write         (gold.state_write),
    .write_data          (gold.write_data),
    .b_word              (gold.b_word),
    .b_select            (gold.b_select),
    .wrap                (gold.wrap),
    .job_start           (gold.job_start),
    .job_last            (gold.job_last),
    .job_init            (gold.job_init),
    .init_value          (gold.init_value),
    .res_data            (gold.res_data),
    .res_valid           (gold.res_valid)
  );

  jsa_tile_ctrl_mutant u_mutant (
    .clk, .reset_n, .scan_en, .op_code, .op_slot, .op_index, .op_data, .op_select,
    .first_start_height, .first_end_height, .start_height, .end_height, .active_value,
    .init_state, .lane_valid, .lane_result,
    .shadow_height_write (mutant.shadow_height_write),
    .shadow_value_write  (mutant.shadow_value_write),
    .pair_start          (mutant.pair_start),
    .read_select         (mutant.read_select),
    .read_one            (mutant.read_one),
    .init_select         (mutant.init_select),
    .state_write         (mutant.state_write),
    .write_data          (mutant.write_data),
    .b_word              (mutant.b_word),
    .b_select            (mutant.b_select),
    .wrap                (mutant.wrap),
    .job_start           (mutant.job_start),
    .job_last            (mutant.job_last),
    .job_init            (mutant.job_init),
    .init_value          (mutant.init_value),
    .res_data            (mutant.res_data),
    .res_valid           (mutant.res_valid)
  );

  always_comb begin
    assert (gold == mutant);
  end

endmodule
