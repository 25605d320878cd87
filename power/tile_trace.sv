// Records every tile's pins in the top's run, one line a clk cycle, for gate-level replay.
module jsa_tile_recorder
  import jsa_pkg::*;
#(
  parameter string NAME = "r0_c0"
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic                        scan_en,
  input logic                        test_mode,
  input logic [TILE_SCAN_CHAINS-1:0] scan_in,
  input logic [2:0]                  op_code,
  input logic                        op_slot,
  input logic [1:0]                  op_index,
  input logic [EXT_W-1:0]            op_data,
  input logic                        op_select,
  input logic                        res_valid,
  input logic [EXT_W-1:0]            res_data
);

  string  path;
  integer file;
  longint cycle = 0;
  longint operations = 0;
  longint own_operations = 0;
  longint data_toggles = 0;
  logic [EXT_W-1:0] last_data;

  initial begin
    string folder;
    folder = ".";
    void'($value$plusargs("trace_dir=%s", folder));
    path = {folder, "/tile_", NAME, ".trace"};
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "cannot write %s", path);
  end

  always @(posedge clk) cycle++;

  // The top drives the tile pins from flops, so they are settled at the falling edge. Each line
  // holds the inputs for the next rising edge and the outputs that the previous ones gave.
  always @(negedge clk) begin
    $fwrite(file, "%0d %b %b %b %h %h %b %h %b %h %b %h\n", cycle, rst_n, scan_en, test_mode, scan_in,
            op_code, op_slot, op_index, op_select, op_data, res_valid, res_data);
    if (op_code !== OP_NOP && !$isunknown(op_code)) begin
      operations++;
      if (op_select || op_code inside {OP_WEIGHT, OP_START, OP_READ}) own_operations++;
    end
    if (!$isunknown(op_data) && !$isunknown(last_data)) data_toggles += $countones(op_data ^ last_data);
    last_data = op_data;
  end

  final begin
    $fwrite(file, "# end %0d ps %0d cycles\n", longint'($realtime * 1000.0), cycle);
    $fclose(file);
    $display("TRACE tile %s cycles %0d operations %0d own %0d data_toggles %0d", NAME, cycle, operations,
             own_operations, data_toggles);
  end

endmodule

module jsa_tile_trace;
  timeunit 1ns;
  timeprecision 1ps;

`define JSA_TILE_RECORDER(row, column) \
  jsa_tile_recorder #(.NAME(`"r``row``_c``column`")) u_r``row``_c``column ( \
    .clk       (jsa_tb.dut.u_tile_r``row``_c``column.clk), \
    .rst_n     (jsa_tb.dut.u_tile_r``row``_c``column.rst_n), \
    .scan_en   (jsa_tb.dut.u_tile_r``row``_c``column.scan_en), \
    .test_mode (jsa_tb.dut.u_tile_r``row``_c``column.test_mode), \
    .scan_in   (jsa_tb.dut.u_tile_r``row``_c``column.scan_in), \
    .op_code   (jsa_tb.dut.u_tile_r``row``_c``column.op_code), \
    .op_slot   (jsa_tb.dut.u_tile_r``row``_c``column.op_slot), \
    .op_index  (jsa_tb.dut.u_tile_r``row``_c``column.op_index), \
    .op_data   (jsa_tb.dut.u_tile_r``row``_c``column.op_data), \
    .op_select (jsa_tb.dut.u_tile_r``row``_c``column.op_select), \
    .res_valid (jsa_tb.dut.u_tile_r``row``_c``column.res_valid), \
    .res_data  (jsa_tb.dut.u_tile_r``row``_c``column.res_data) \
  );

  `JSA_TILE_RECORDER(0, 0)
  `JSA_TILE_RECORDER(0, 1)
  `JSA_TILE_RECORDER(0, 2)
  `JSA_TILE_RECORDER(0, 3)
  `JSA_TILE_RECORDER(1, 0)
  `JSA_TILE_RECORDER(1, 1)
  `JSA_TILE_RECORDER(1, 2)
  `JSA_TILE_RECORDER(1, 3)
  `JSA_TILE_RECORDER(2, 0)
  `JSA_TILE_RECORDER(2, 1)
  `JSA_TILE_RECORDER(2, 2)
  `JSA_TILE_RECORDER(2, 3)
  `JSA_TILE_RECORDER(3, 0)
  `JSA_TILE_RECORDER(3, 1)
  `JSA_TILE_RECORDER(3, 2)
  `JSA_TILE_RECORDER(3, 3)

`undef JSA_TILE_RECORDER

endmodule
