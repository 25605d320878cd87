// Jagged sumcheck assist: control top with sixteen walk tiles.
module jsa
  import jsa_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_rst_n,
  input  logic                       cfg_clk,
  input  logic                       cfg_rst_n,
  input  logic [127:0]               s_axis_tdata,
  input  logic                       s_axis_tvalid,
  output logic                       s_axis_tready,
  input  logic                       s_axis_tlast,
  output logic [127:0]               m_axis_tdata,
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,
  output logic                       m_axis_tlast,
  input  logic                       reg_req,
  input  logic                       reg_we,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic                    core_reset_n;
  logic                    core_crossing_reset_n;
  logic                    cfg_reset_n;
  logic                    cfg_crossing_reset_n;
  logic                    strip_reset_n;
  logic                    east_reset_n;
  logic [TILE_COLUMNS-1:0] tile_reset_n;

  jsa_reset_ctrl u_reset_ctrl (
    .clk                   (clk),
    .cfg_clk               (cfg_clk),
    .core_rst_n            (core_rst_n),
    .cfg_rst_n             (cfg_rst_n),
    .test_mode             (test_mode),
    .core_reset_n          (core_reset_n),
    .core_crossing_reset_n (core_crossing_reset_n),
    .cfg_reset_n           (cfg_reset_n),
    .cfg_crossing_reset_n  (cfg_crossing_reset_n),
    .strip_reset_n         (strip_reset_n),
    .east_reset_n          (east_reset_n),
    .tile_reset_n          (tile_reset_n)
  );

  // REGISTER PORT
  logic        request;
  logic        request_write;
  logic [13:0] request_word;
  logic [31:0] request_data;
  logic        answer;
  logic [31:0] answer_data;

  jsa_reg_port u_reg_port (
    .cfg_clk          (cfg_clk),
    .reset_n          (cfg_reset_n),
    .crossing_reset_n (cfg_crossing_reset_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request          (request),
    .request_write    (request_write),
    .request_word     (request_word),
    .request_data     (request_data),
    .answer           (answer),
    .answer_data      (answer_data)
  );

  // CORE REGISTERS
  logic                enable;
  logic [10:0]         columns;
  logic                busy;
  logic                stream_busy;
  logic                sequencer_busy;
  logic                length_error;
  logic                value_error;
  logic                discarded;
  logic                sum_sent;
  logic                height_request;
  logic                height_write;
  logic [9:0]          height_index;
  logic [HEIGHT_W-1:0] height_data;
  logic                height_grant;
  logic [3:0][31:0]    heights_read_data;

  assign busy = stream_busy | sequencer_busy;

  jsa_reg_core u_reg_core (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .crossing_reset_n   (core_crossing_reset_n),
    .request            (request),
    .request_write      (request_write),
    .request_word       (request_word),
    .request_data       (request_data),
    .answer             (answer),
    .answer_data        (answer_data),
    .enable             (enable),
    .columns            (columns),
    .busy               (busy),
    .length_error_event (length_error),
    .value_error_event  (value_error),
    .discard_event      (discarded),
    .sum_event          (sum_sent),
    .height_request     (height_request),
    .height_write       (height_write),
    .height_index       (height_index),
    .height_data        (height_data),
    .height_grant       (height_grant),
    .height_read_data   (heights_read_data)
  );

  // STREAM IN
  logic             challenge_valid;
  logic [EXT_W-1:0] challenge_data;
  logic [5:0]       challenge_beat;
  logic             challenge_bank;
  logic             challenge_ready;
  logic             weights_idle;
  logic             value_write;
  logic [1:0]       value_sram;
  logic [7:0]       value_address;
  logic [EXT_W-1:0] value_data;
  logic [1:0]       round_valid;
  logic [1:0]       round_buffer;
  logic [1:0][10:0] round_columns;
  logic             round_done;

  jsa_stream_in u_stream_in (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .enable          (enable),
    .columns         (columns),
    .busy            (stream_busy),
    .length_error    (length_error),
    .value_error     (value_error),
    .discarded       (discarded),
    .challenge_valid (challenge_valid),
    .challenge_data  (challenge_data),
    .challenge_beat  (challenge_beat),
    .challenge_bank  (challenge_bank),
    .challenge_ready (challenge_ready),
    .weights_idle    (weights_idle),
    .value_write     (value_write),
    .value_sram      (value_sram),
    .value_address   (value_address),
    .value_data      (value_data),
    .round_valid     (round_valid),
    .round_buffer    (round_buffer),
    .round_columns   (round_columns),
    .round_done      (round_done)
  );

  // WEIGHT GENERATOR
  logic             weight_write;
  logic [7:0]       weight_address;
  logic [EXT_W-1:0] weight_data;
  logic             weight_grant;

  jsa_weight_gen u_weight_gen (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .challenge_valid (challenge_valid),
    .challenge_data  (challenge_data),
    .challenge_beat  (challenge_beat),
    .challenge_bank  (challenge_bank),
    .challenge_ready (challenge_ready),
    .idle            (weights_idle),
    .weight_write    (weight_write),
    .weight_address  (weight_address),
    .weight_data     (weight_data),
    .weight_grant    (weight_grant)
  );

  // ROUND SEQUENCER
  logic [3:0]        heights_enable;
  logic [3:0]        heights_write;
  logic [3:0][7:0]   heights_address;
  logic [31:0]       heights_write_data;
  logic              weights_enable;
  logic              weights_write;
  logic [7:0]        weights_address;
  logic [127:0]      weights_write_data;
  logic [127:0]      weights_read_data;
  logic [3:0]        values_enable;
  logic [3:0]        values_write;
  logic [3:0][7:0]   values_address;
  logic [127:0]      values_write_data;
  logic [3:0][127:0] values_read_data;
  op_code_t          op_code;
  logic              op_slot;
  logic [1:0]        op_index;
  logic [EXT_W-1:0]  op_data;
  logic [TILES-1:0]  op_select;
  logic              sum_valid;
  logic [EXT_W-1:0]  sum_data;

  jsa_sequencer u_sequencer (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .round_valid        (round_valid),
    .round_buffer       (round_buffer),
    .round_columns      (round_columns),
    .round_done         (round_done),
    .sum_arrived        (sum_valid),
    .sum_sent           (sum_sent),
    .busy               (sequencer_busy),
    .height_request     (height_request),
    .height_write       (height_write),
    .height_index       (height_index),
    .height_data        (height_data),
    .height_grant       (height_grant),
    .weight_write       (weight_write),
    .weight_address     (weight_address),
    .weight_data        (weight_data),
    .weight_grant       (weight_grant),
    .value_write        (value_write),
    .value_sram         (value_sram),
    .value_address      (value_address),
    .value_data         (value_data),
    .heights_enable     (heights_enable),
    .heights_write      (heights_write),
    .heights_address    (heights_address),
    .heights_write_data (heights_write_data),
    .heights_read_data  (heights_read_data),
    .weights_enable     (weights_enable),
    .weights_write      (weights_write),
    .weights_address    (weights_address),
    .weights_write_data (weights_write_data),
    .weights_read_data  (weights_read_data),
    .values_enable      (values_enable),
    .values_write       (values_write),
    .values_address     (values_address),
    .values_write_data  (values_write_data),
    .values_read_data   (values_read_data),
    .op_code            (op_code),
    .op_slot            (op_slot),
    .op_index           (op_index),
    .op_data            (op_data),
    .op_select          (op_select)
  );

  // WEST STRIP SRAMS
  jsa_sram_256x32 u_heights_sram_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (heights_enable[0]),
    .write      (heights_write[0]),
    .address    (heights_address[0]),
    .write_data (heights_write_data),
    .read_data  (heights_read_data[0])
  );

  jsa_sram_256x32 u_heights_sram_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (heights_enable[1]),
    .write      (heights_write[1]),
    .address    (heights_address[1]),
    .write_data (heights_write_data),
    .read_data  (heights_read_data[1])
  );

  jsa_sram_256x32 u_heights_sram_2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (heights_enable[2]),
    .write      (heights_write[2]),
    .address    (heights_address[2]),
    .write_data (heights_write_data),
    .read_data  (heights_read_data[2])
  );

  jsa_sram_256x32 u_heights_sram_3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (heights_enable[3]),
    .write      (heights_write[3]),
    .address    (heights_address[3]),
    .write_data (heights_write_data),
    .read_data  (heights_read_data[3])
  );

  jsa_sram_256x128 u_values_sram_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (values_enable[0]),
    .write      (values_write[0]),
    .address    (values_address[0]),
    .write_data (values_write_data),
    .read_data  (values_read_data[0])
  );

  jsa_sram_256x128 u_values_sram_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (values_enable[1]),
    .write      (values_write[1]),
    .address    (values_address[1]),
    .write_data (values_write_data),
    .read_data  (values_read_data[1])
  );

  jsa_sram_256x128 u_values_sram_2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (values_enable[2]),
    .write      (values_write[2]),
    .address    (values_address[2]),
    .write_data (values_write_data),
    .read_data  (values_read_data[2])
  );

  jsa_sram_256x128 u_values_sram_3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (values_enable[3]),
    .write      (values_write[3]),
    .address    (values_address[3]),
    .write_data (values_write_data),
    .read_data  (values_read_data[3])
  );

  jsa_sram_256x128 u_weights_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (weights_enable),
    .write      (weights_write),
    .address    (weights_address),
    .write_data (weights_write_data),
    .read_data  (weights_read_data)
  );

  // OPERAND BUS
  op_code_t [TILE_COLUMNS-1:0]                column_code;
  logic [TILE_COLUMNS-1:0]                    column_slot;
  logic [TILE_COLUMNS-1:0][1:0]               column_index;
  logic [TILE_COLUMNS-1:0][EXT_W-1:0]         column_data;
  logic [TILE_COLUMNS-1:0][TILE_ROWS-1:0]     column_select;

  jsa_operand_bus u_operand_bus (
    .clk            (clk),
    .scan_en        (scan_en),
    .strip_reset_n  (strip_reset_n),
    .column_reset_n (tile_reset_n),
    .op_code        (op_code),
    .op_slot        (op_slot),
    .op_index       (op_index),
    .op_data        (op_data),
    .op_select      (op_select),
    .column_code    (column_code),
    .column_slot    (column_slot),
    .column_index   (column_index),
    .column_data    (column_data),
    .column_select  (column_select)
  );

  // SCAN CHAINS
  // Chain 4 r + c passes chain c of every tile in row r, from column 0 to column 3. The core and
  // configuration chains are stitched in the layout.
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_in;
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;
  logic                                   unused_scan_in;

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_scan_row
    assign tile_scan_in[TILE_COLUMNS*row] = scan_in[TILE_SCAN_CHAINS*row +: TILE_SCAN_CHAINS];
    for (genvar column = 1; column < TILE_COLUMNS; column++) begin : g_scan_column
      assign tile_scan_in[TILE_COLUMNS*row + column] = tile_scan_out[TILE_COLUMNS*row + column - 1];
    end
    assign scan_out[TILE_SCAN_CHAINS*row +: TILE_SCAN_CHAINS] = tile_scan_out[TILE_COLUMNS*row + TILE_COLUMNS - 1];
  end

  assign scan_out[TOP_SCAN_CHAINS-1:TILE_ROWS*TILE_SCAN_CHAINS] = '0;
  assign unused_scan_in = ^scan_in[TOP_SCAN_CHAINS-1:TILE_ROWS*TILE_SCAN_CHAINS];

  // TILE ARRAY
  // Tile index 4 row + column
  logic [TILES-1:0][EXT_W-1:0] tile_data;
  logic [TILES-1:0]            tile_valid;

  jsa_tile u_tile_r0_c0 (
    .clk       (clk),
    .rst_n     (tile_reset_n[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[0]),
    .scan_out  (tile_scan_out[0]),
    .op_code   (column_code[0]),
    .op_slot   (column_slot[0]),
    .op_index  (column_index[0]),
    .op_data   (column_data[0]),
    .op_select (column_select[0][0]),
    .res_data  (tile_data[0]),
    .res_valid (tile_valid[0])
  );

  jsa_tile u_tile_r0_c1 (
    .clk       (clk),
    .rst_n     (tile_reset_n[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[1]),
    .scan_out  (tile_scan_out[1]),
    .op_code   (column_code[1]),
    .op_slot   (column_slot[1]),
    .op_index  (column_index[1]),
    .op_data   (column_data[1]),
    .op_select (column_select[1][0]),
    .res_data  (tile_data[1]),
    .res_valid (tile_valid[1])
  );

  jsa_tile u_tile_r0_c2 (
    .clk       (clk),
    .rst_n     (tile_reset_n[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[2]),
    .scan_out  (tile_scan_out[2]),
    .op_code   (column_code[2]),
    .op_slot   (column_slot[2]),
    .op_index  (column_index[2]),
    .op_data   (column_data[2]),
    .op_select (column_select[2][0]),
    .res_data  (tile_data[2]),
    .res_valid (tile_valid[2])
  );

  jsa_tile u_tile_r0_c3 (
    .clk       (clk),
    .rst_n     (tile_reset_n[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[3]),
    .scan_out  (tile_scan_out[3]),
    .op_code   (column_code[3]),
    .op_slot   (column_slot[3]),
    .op_index  (column_index[3]),
    .op_data   (column_data[3]),
    .op_select (column_select[3][0]),
    .res_data  (tile_data[3]),
    .res_valid (tile_valid[3])
  );

  jsa_tile u_tile_r1_c0 (
    .clk       (clk),
    .rst_n     (tile_reset_n[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[4]),
    .scan_out  (tile_scan_out[4]),
    .op_code   (column_code[0]),
    .op_slot   (column_slot[0]),
    .op_index  (column_index[0]),
    .op_data   (column_data[0]),
    .op_select (column_select[0][1]),
    .res_data  (tile_data[4]),
    .res_valid (tile_valid[4])
  );

  jsa_tile u_tile_r1_c1 (
    .clk       (clk),
    .rst_n     (tile_reset_n[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[5]),
    .scan_out  (tile_scan_out[5]),
    .op_code   (column_code[1]),
    .op_slot   (column_slot[1]),
    .op_index  (column_index[1]),
    .op_data   (column_data[1]),
    .op_select (column_select[1][1]),
    .res_data  (tile_data[5]),
    .res_valid (tile_valid[5])
  );

  jsa_tile u_tile_r1_c2 (
    .clk       (clk),
    .rst_n     (tile_reset_n[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[6]),
    .scan_out  (tile_scan_out[6]),
    .op_code   (column_code[2]),
    .op_slot   (column_slot[2]),
    .op_index  (column_index[2]),
    .op_data   (column_data[2]),
    .op_select (column_select[2][1]),
    .res_data  (tile_data[6]),
    .res_valid (tile_valid[6])
  );

  jsa_tile u_tile_r1_c3 (
    .clk       (clk),
    .rst_n     (tile_reset_n[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[7]),
    .scan_out  (tile_scan_out[7]),
    .op_code   (column_code[3]),
    .op_slot   (column_slot[3]),
    .op_index  (column_index[3]),
    .op_data   (column_data[3]),
    .op_select (column_select[3][1]),
    .res_data  (tile_data[7]),
    .res_valid (tile_valid[7])
  );

  jsa_tile u_tile_r2_c0 (
    .clk       (clk),
    .rst_n     (tile_reset_n[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[8]),
    .scan_out  (tile_scan_out[8]),
    .op_code   (column_code[0]),
    .op_slot   (column_slot[0]),
    .op_index  (column_index[0]),
    .op_data   (column_data[0]),
    .op_select (column_select[0][2]),
    .res_data  (tile_data[8]),
    .res_valid (tile_valid[8])
  );

  jsa_tile u_tile_r2_c1 (
    .clk       (clk),
    .rst_n     (tile_reset_n[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[9]),
    .scan_out  (tile_scan_out[9]),
    .op_code   (column_code[1]),
    .op_slot   (column_slot[1]),
    .op_index  (column_index[1]),
    .op_data   (column_data[1]),
    .op_select (column_select[1][2]),
    .res_data  (tile_data[9]),
    .res_valid (tile_valid[9])
  );

  jsa_tile u_tile_r2_c2 (
    .clk       (clk),
    .rst_n     (tile_reset_n[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[10]),
    .scan_out  (tile_scan_out[10]),
    .op_code   (column_code[2]),
    .op_slot   (column_slot[2]),
    .op_index  (column_index[2]),
    .op_data   (column_data[2]),
    .op_select (column_select[2][2]),
    .res_data  (tile_data[10]),
    .res_valid (tile_valid[10])
  );

  jsa_tile u_tile_r2_c3 (
    .clk       (clk),
    .rst_n     (tile_reset_n[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[11]),
    .scan_out  (tile_scan_out[11]),
    .op_code   (column_code[3]),
    .op_slot   (column_slot[3]),
    .op_index  (column_index[3]),
    .op_data   (column_data[3]),
    .op_select (column_select[3][2]),
    .res_data  (tile_data[11]),
    .res_valid (tile_valid[11])
  );

  jsa_tile u_tile_r3_c0 (
    .clk       (clk),
    .rst_n     (tile_reset_n[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[12]),
    .scan_out  (tile_scan_out[12]),
    .op_code   (column_code[0]),
    .op_slot   (column_slot[0]),
    .op_index  (column_index[0]),
    .op_data   (column_data[0]),
    .op_select (column_select[0][3]),
    .res_data  (tile_data[12]),
    .res_valid (tile_valid[12])
  );

  jsa_tile u_tile_r3_c1 (
    .clk       (clk),
    .rst_n     (tile_reset_n[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[13]),
    .scan_out  (tile_scan_out[13]),
    .op_code   (column_code[1]),
    .op_slot   (column_slot[1]),
    .op_index  (column_index[1]),
    .op_data   (column_data[1]),
    .op_select (column_select[1][3]),
    .res_data  (tile_data[13]),
    .res_valid (tile_valid[13])
  );

  jsa_tile u_tile_r3_c2 (
    .clk       (clk),
    .rst_n     (tile_reset_n[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[14]),
    .scan_out  (tile_scan_out[14]),
    .op_code   (column_code[2]),
    .op_slot   (column_slot[2]),
    .op_index  (column_index[2]),
    .op_data   (column_data[2]),
    .op_select (column_select[2][3]),
    .res_data  (tile_data[14]),
    .res_valid (tile_valid[14])
  );

  jsa_tile u_tile_r3_c3 (
    .clk       (clk),
    .rst_n     (tile_reset_n[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[15]),
    .scan_out  (tile_scan_out[15]),
    .op_code   (column_code[3]),
    .op_slot   (column_slot[3]),
    .op_index  (column_index[3]),
    .op_data   (column_data[3]),
    .op_select (column_select[3][3]),
    .res_data  (tile_data[15]),
    .res_valid (tile_valid[15])
  );

  // EAST STRIP
  jsa_reduce u_reduce (
    .clk        (clk),
    .reset_n    (east_reset_n),
    .scan_en    (scan_en),
    .tile_data  (tile_data),
    .tile_valid (tile_valid),
    .sum_valid  (sum_valid),
    .sum_data   (sum_data)
  );

  jsa_stream_out u_stream_out (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .strip_reset_n (east_reset_n),
    .sum_valid     (sum_valid),
    .sum_data      (sum_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .sum_sent      (sum_sent)
  );

endmodule
