// Two-stage synchroniser for one bit, the first stage a non-scan kit flop.
module jsa_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_qn;

  DFFHQNx1_ASAP7_75t_L u_first (
    .CLK (clk),
    .D   (data_in),
    .QN  (first_qn)
  );

  always_ff @(posedge clk) begin
    data_out <= ~first_qn;
  end

endmodule
