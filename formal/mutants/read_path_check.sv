// Core read path against its mutant sequencer: reset tree, sequencer, operand bus, lead tile and reduction tree.
module read_path_check
  import jsa_pkg::*;
(
  input logic                        clk,
  input logic                        core_rst_n,
  input logic [1:0]                  round_valid,
  input logic [1:0]                  round_buffer,
  input logic [1:0][10:0]            round_columns,
  input logic                        sum_sent,
  input logic                        height_request,
  input logic                        height_write,
  input logic [9:0]                  height_index,
  input logic [HEIGHT_W-1:0]         height_data,
  input logic                        weight_write,
  input logic [7:0]                  weight_address,
  input logic [EXT_W-1:0]            weight_data,
  input logic                        value_write,
  input logic [1:0]                  value_sram,
  input logic [7:0]                  value_address,
  input logic [EXT_W-1:0]            value_data,
  input logic [3:0][31:0]            heights_read_data,
  input logic [127:0]                weights_read_data,
  input logic [3:0][127:0]           values_read_data,
  input logic [TILES-1:0][EXT_W-1:0] tile_data
);

  localparam int LEAD_TILE = TILE_COLUMNS * (TILE_ROWS / 2) - 1;
  localparam int LEAD_ROW = LEAD_TILE / TILE_COLUMNS;
  localparam int LEAD_COLUMN = LEAD_TILE % TILE_COLUMNS;

  // RESETS
  // The pin is low in the first cycle, and stays low for at least 16 cycles each time
  // (specification, Resets: minimum time low). test_mode and scan_en are 0 (interface, func mode).
  logic       started = 1'b0;
  logic [4:0] reset_cycles = '0;                // consecutive cycles in reset, up to 16

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (core_rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 5'd16) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end
    if (core_rst_n && reset_cycles != '0) begin
      assume (reset_cycles == 5'd16);
    end
  end

  // GOLD AND MUTANT
  typedef struct packed {
    logic                                   round_done;
    logic                                   busy;
    logic                                   height_grant;
    logic                                   weight_grant;
    logic [3:0]                             heights_enable;
    logic [3:0]                             heights_write;
    logic [3:0][7:0]                        heights_address;
    logic [31:0]                            heights_write_data;
    logic                                   weights_enable;
    logic                                   weights_write;
    logic [7:0]                             weights_address;
    logic [127:0]                           weights_write_data;
    logic [3:0]                             values_enable;
    logic [3:0]                             values_write;
    logic [3:0][7:0]                        values_address;
    logic [127:0]                           values_write_data;
    op_code_t [TILE_COLUMNS-1:0]            column_code;
    logic [TILE_COLUMNS-1:0]                column_slot;
    logic [TILE_COLUMNS-1:0][1:0]           column_index;
    logic [TILE_COLUMNS-1:0][EXT_W-1:0]     column_data;
    logic [TILE_COLUMNS-1:0][TILE_ROWS-1:0] column_select;
    logic                                   sum_valid;
    logic [EXT_W-1:0]                       sum_data;
  } outputs_t;

  outputs_t gold;
  outputs_t mutant;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic                    core_reset_n;
    logic                    strip_reset_n;
    logic                    east_reset_n;
    logic [TILE_COLUMNS-1:0] tile_reset_n;
    op_code_t                op_code;
    logic                    op_slot;
    logic [1:0]              op_index;
    logic [EXT_W-1:0]        op_data;
    logic [TILES-1:0]        op_select;
    logic                    sum_valid;
    logic [TILES-1:0]        tile_valid;
    outputs_t                result;

    jsa_reset_ctrl u_reset_ctrl (
      .clk                   (clk),
      .cfg_clk               (clk),
      .core_rst_n            (core_rst_n),
      .cfg_rst_n             (1'b1),
      .test_mode             (1'b0),
      .core_reset_n          (core_reset_n),
      .core_crossing_reset_n (),
      .cfg_reset_n           (),
      .cfg_crossing_reset_n  (),
      .strip_reset_n         (strip_reset_n),
      .east_reset_n          (east_reset_n),
      .tile_reset_n          (tile_reset_n)
    );

    if (side == 0) begin : g_gold
      jsa_sequencer u_sequencer (
        .clk, .reset_n (core_reset_n), .round_valid, .round_buffer, .round_columns,
        .round_done (result.round_done), .sum_arrived (sum_valid), .sum_sent, .busy (result.busy),
        .height_request, .height_write, .height_index, .height_data, .height_grant (result.height_grant),
        .weight_write, .weight_address, .weight_data, .weight_grant (result.weight_grant),
        .value_write, .value_sram, .value_address, .value_data,
        .heights_enable (result.heights_enable), .heights_write (result.heights_write),
        .heights_address (result.heights_address), .heights_write_data (result.heights_write_data),
        .heights_read_data, .weights_enable (result.weights_enable), .weights_write (result.weights_write),
        .weights_address (result.weights_address), .weights_write_data (result.weights_write_data),
        .weights_read_data, .values_enable (result.values_enable), .values_write (result.values_write),
        .values_address (result.values_address), .values_write_data (result.values_write_data),
        .values_read_data, .op_code, .op_slot, .op_index, .op_data, .op_select
      );
    end else begin : g_mutant
      jsa_sequencer_mutant u_sequencer (
        .clk, .reset_n (core_reset_n), .round_valid, .round_buffer, .round_columns,
        .round_done (result.round_done), .sum_arrived (sum_valid), .sum_sent, .busy (result.busy),
        .height_request, .height_write, .height_index, .height_data, .height_grant (result.height_grant),
        .weight_write, .weight_address, .weight_data, .weight_grant (result.weight_grant),
        .value_write, .value_sram, .value_address, .value_data,
        .heights_enable (result.heights_enable), .heights_write (result.heights_write),
        .heights_address (result.heights_address), .heights_write_data (result.heights_write_data),
        .heights_read_data, .weights_enable (result.weights_enable), .weights_write (result.weights_write),
        .weights_address (result.weights_address), .weights_write_data (result.weights_write_data),
        .weights_read_data, .values_enable (result.values_enable), .values_write (result.values_write),
        .values_address (result.values_address), .values_write_data (result.values_write_data),
        .values_read_data, .op_code, .op_slot, .op_index, .op_data, .op_select
      );
    end

    jsa_operand_bus u_operand_bus (
      .clk            (clk),
      .scan_en        (1'b0),
      .strip_reset_n  (strip_reset_n),
      .column_reset_n (tile_reset_n),
      .op_code        (op_code),
      .op_slot        (op_slot),
      .op_index       (op_index),
      .op_data        (op_data),
      .op_select      (op_select),
      .column_code    (result.column_code),
      .column_slot    (result.column_slot),
      .column_index   (result.column_index),
      .column_data    (result.column_data),
      .column_select  (result.column_select)
    );

    // Only the lead tile's result pulse reaches the reduction tree's control. The data of every
    // tile is a free input shared by both sides, since the tiles see the same bus on both.
    jsa_tile u_lead_tile (
      .clk       (clk),
      .rst_n     (tile_reset_n[LEAD_COLUMN]),
      .scan_en   (1'b0),
      .test_mode (1'b0),
      .scan_in   ('0),
      .scan_out  (),
      .op_code   (result.column_code[LEAD_COLUMN]),
      .op_slot   (result.column_slot[LEAD_COLUMN]),
      .op_index  (result.column_index[LEAD_COLUMN]),
      .op_data   (result.column_data[LEAD_COLUMN]),
      .op_select (result.column_select[LEAD_COLUMN][LEAD_ROW]),
      .res_data  (),
      .res_valid (tile_valid[LEAD_TILE])
    );

    for (genvar tile = 0; tile < TILES; tile++) begin : g_other
      if (tile != LEAD_TILE) begin : g_quiet
        assign tile_valid[tile] = 1'b0;
      end
    end

    jsa_reduce u_reduce (
      .clk        (clk),
      .reset_n    (east_reset_n),
      .scan_en    (1'b0),
      .tile_data  (tile_data),
      .tile_valid (tile_valid),
      .sum_valid  (sum_valid),
      .sum_data   (result.sum_data)
    );

    assign result.sum_valid = sum_valid;
  end

  assign gold = g_side[0].result;
  assign mutant = g_side[1].result;

  // OUTPUTS
  always_comb begin
    assert (gold == mutant);
  end

endmodule
