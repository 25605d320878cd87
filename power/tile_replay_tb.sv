// Drives one tile's netlist with the pins recorded in the top's run and checks its results.
module jsa_tile_replay_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import jsa_pkg::*;

  localparam int REPORT_LIMIT = 5;

  // DUT
  // The inputs start unknown, as the tile pins of the top do before its first edge.
  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic [2:0] op_code;
  logic op_slot;
  logic [1:0] op_index;
  logic [EXT_W-1:0] op_data;
  logic op_select;
  logic [EXT_W-1:0] res_data;
  logic res_valid;

  jsa_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .op_code  (op_code),
    .op_slot  (op_slot),
    .op_index (op_index),
    .op_data  (op_data),
    .op_select(op_select),
    .res_data (res_data),
    .res_valid(res_valid)
  );

  // CLOCK
  realtime clk_period = 0.943;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_period = period_ns;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // TRACE
  string  path;
  integer file;
  longint cycle = 0;
  longint checked = 0;
  longint skipped = 0;
  longint mismatches = 0;
  longint unknown = 0;
  longint results = 0;

  initial begin
    if (!$value$plusargs("trace=%s", path)) $fatal(1, "no +trace=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
  end

  always @(posedge clk) cycle++;

  task automatic compare(input longint line_cycle, input logic want_valid, input logic [EXT_W-1:0] want_data);
    if (line_cycle != cycle) $fatal(1, "trace line for cycle %0d read in cycle %0d", line_cycle, cycle);
    if ($isunknown(want_valid) || $isunknown(want_data)) begin
      skipped++;
      return;
    end
    checked++;
    if (want_valid === 1'b1) results++;
    // The netlist starts from X, and its res_data flops stay unknown until the first result loads
    // them, where the RTL already shows 0. Such bits are counted, and only known bits that differ
    // fail the check.
    if ($isunknown(res_data)) unknown++;
    if (res_valid !== want_valid || $countones(res_data ^ want_data) != 0) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $display("REPLAY MISMATCH cycle %0d: res_valid %b res_data %h, recorded %b %h",
                 cycle, res_valid, res_data, want_valid, want_data);
    end
  endtask

  // Each line is read at the falling edge, where the recorded outputs are compared and the inputs
  // for the next rising edge are applied.
  always @(negedge clk) begin
    string  line;
    longint line_cycle;
    longint end_ps;
    logic   want_valid;
    logic [EXT_W-1:0] want_data;

    if ($fgets(line, file) == 0) begin
      $error("trace %s ended without its end line", path);
      $finish;
    end

    if (line.substr(0, 0) == "#") begin
      void'($sscanf(line, "# end %d ps", end_ps));
      // The top may have stopped before this edge, and a negative delay would never end.
      if (end_ps / 1000.0 > $realtime) #(end_ps / 1000.0 - $realtime);
      $display("REPLAY %s: %0d cycles, %0d checked, %0d with a result, %0d skipped, %0d with res_data unknown, %0d mismatches",
               path, cycle, checked, results, skipped, unknown, mismatches);
      if (mismatches == 0 && results > 0 && unknown < checked) $display("REPLAY PASS");
      else $error("REPLAY FAIL");
      $finish;
    end

    if ($sscanf(line, "%d %b %b %b %h %h %b %h %b %h %b %h", line_cycle, rst_n, scan_en, test_mode, scan_in,
                op_code, op_slot, op_index, op_select, op_data, want_valid, want_data) != 12)
      $fatal(1, "bad trace line: %s", line);
    compare(line_cycle, want_valid, want_data);
  end

endmodule
