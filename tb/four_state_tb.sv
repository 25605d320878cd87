// Control outputs of a gate-level netlist stay known after reset, with clocks running and inputs idle.
`timescale 1ns / 1ps

// TOP
module four_state_top_tb;

  localparam real CORE_PERIOD = 0.943;
  localparam real CFG_PERIOD = 4.0;
  localparam int RESET_CYCLES = 16;     // cfg_clk cycles with both resets low
  localparam int SETTLE_CYCLES = 8;     // cfg_clk cycles for both domains to leave reset
  localparam int CHECK_CYCLES = 600;    // clk cycles checked

  logic clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic reg_ack;
  int unknown = 0;
  int checked = 0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  jsa dut (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (reg_ack),
    .reg_rdata     (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < 10) $display("%t: %s is %b", $realtime, name, value);
      unknown++;
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    core_rst_n = 1;
    cfg_rst_n = 1;
    repeat (SETTLE_CYCLES) @(posedge cfg_clk);

    // Sampled just before the rising edge of each output's own clock.
    fork
      repeat (CHECK_CYCLES) begin
        @(negedge clk);
        expect_known("s_axis_tready", s_axis_tready);
        expect_known("m_axis_tvalid", m_axis_tvalid);
        expect_known("m_axis_tlast", m_axis_tlast);
        checked++;
      end
      repeat (CHECK_CYCLES * CORE_PERIOD / CFG_PERIOD) begin
        @(negedge cfg_clk);
        expect_known("reg_ack", reg_ack);
      end
    join

    $display("%0d clk cycles checked after reset, %0d unknown samples", checked, unknown);
    if (unknown) $fatal(1, "FOUR STATE FAIL: jsa control outputs unknown after reset");
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule

// TILE
module four_state_tile_tb;

  localparam real PERIOD = 0.943;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;

  logic clk = 0;
  logic rst_n = 0;
  logic res_valid;
  int unknown = 0;

  always #(PERIOD / 2) clk = ~clk;

  jsa_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (),
    .op_code   (3'd0),
    .op_slot   (1'b0),
    .op_index  (2'd0),
    .op_data   ('0),
    .op_select (1'b0),
    .res_data  (),
    .res_valid (res_valid)
  );

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      if ($isunknown(res_valid)) begin
        if (unknown < 10) $display("%t: res_valid is %b", $realtime, res_valid);
        unknown++;
      end
    end
    $display("%0d clk cycles checked after reset, %0d unknown samples", CHECK_CYCLES, unknown);
    if (unknown) $fatal(1, "FOUR STATE FAIL: jsa_tile res_valid unknown after reset");
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
