// Scan shift through every chain of a gate-level netlist of either level.
`timescale 1ns / 1ps

// CHAIN CHECK
// Each chain is fed random bits. Its output must still be unknown after length - 1 shifts, when it
// shows only the netlist's X start state, and must repeat every input bit from exactly length
// shifts later on.
module scan_shift_check #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int lengths [CHAINS];
  int longest;
  int failures;
  bit history [CHAINS][$];

  task automatic read_lengths();
    string path;
    int file;
    int chain;
    int length;
    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "SCAN SHIFT FAIL: no +lengths=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN SHIFT FAIL: cannot open %s", path);
    foreach (lengths[index]) lengths[index] = 0;
    while ($fscanf(file, "%d %d", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS || length < 1) $fatal(1, "SCAN SHIFT FAIL: bad line %0d %0d in %s", chain, length, path);
      lengths[chain] = length;
    end
    $fclose(file);
    foreach (lengths[index]) begin
      if (lengths[index] == 0) $fatal(1, "SCAN SHIFT FAIL: %s gives no length for chain %0d", path, index);
    end
  endtask

  task automatic shift();
    int shifts;
    int mismatches [CHAINS];
    scan_in = 'x;
    read_lengths();
    longest = 0;
    foreach (lengths[index]) longest = lengths[index] > longest ? lengths[index] : longest;
    foreach (mismatches[index]) mismatches[index] = 0;
    failures = 0;

    // Inputs change on the falling edge and outputs are sampled just before it.
    @(negedge clk);
    for (shifts = 0; shifts <= longest + 64; shifts++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifts == lengths[chain] - 1 && !$isunknown(scan_out[chain])) begin
          $display("chain %0d: output known after %0d shifts, before its %0d flops are filled", chain, shifts, lengths[chain]);
          mismatches[chain]++;
        end
        if (shifts >= lengths[chain] && scan_out[chain] !== history[chain][shifts - lengths[chain]]) begin
          if (mismatches[chain] < 5)
            $display("chain %0d: after %0d shifts scan_out is %b, expected %b", chain, shifts, scan_out[chain],
                     history[chain][shifts - lengths[chain]]);
          mismatches[chain]++;
        end
        history[chain].push_back(1'($urandom));
        scan_in[chain] = history[chain][shifts];
      end
      if (shifts % 1000 == 0) $display("%0d shifts", shifts);
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d mismatches", chain, lengths[chain], mismatches[chain]);
      failures += mismatches[chain] > 0;
    end
  endtask

endmodule

// TILE
module scan_shift_tile_tb;

  localparam real PERIOD = 5.0;         // ns, 200 MHz shift
  logic clk = 0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  jsa_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .op_code   (3'd0),
    .op_slot   (1'b0),
    .op_index  (2'd0),
    .op_data   ('0),
    .op_select (1'b0),
    .res_data  (),
    .res_valid ()
  );

  scan_shift_check #(.CHAINS(4)) check (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

  initial begin
    check.shift();
    if (check.failures) $fatal(1, "SCAN SHIFT FAIL: %0d of 4 chains", check.failures);
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule

// TOP
// Both clocks run the same waveform, since chain 19 shifts on cfg_clk.
module scan_shift_top_tb;

  localparam real PERIOD = 5.0;
  logic clk = 0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  jsa dut (
    .clk           (clk),
    .core_rst_n    (1'b1),
    .cfg_clk       (clk),
    .cfg_rst_n     (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(.CHAINS(20)) check (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

  initial begin
    check.shift();
    if (check.failures) $fatal(1, "SCAN SHIFT FAIL: %0d of 20 chains", check.failures);
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
