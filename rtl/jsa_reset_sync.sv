// Reset synchroniser: asserted asynchronously, released on the second clock edge.
module jsa_reset_sync (
  input  logic clk,
  input  logic rst_n,                           // asynchronous, active low
  input  logic test_mode,
  output logic sync_rst_n
);

  logic clear_n;
  logic first_qn;

  // Scan drives both stages in test mode, so their clears are held off.
  assign clear_n = rst_n | test_mode;

  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  // The second stage is cleared through SETN, so its QN is low in reset and follows QN of the first
  // stage inverted. No gate sits between the two stages.
  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (sync_rst_n)
  );

endmodule
