// Behavioural model of the kit's LVT flop with asynchronous set and reset, for simulation only.
module DFFASRHQNx1_ASAP7_75t_L (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D;
  input RESETN;
  input SETN;
  input CLK;

  // SETN low drives QN low and wins over RESETN, as the Liberty's clear_preset_var1 says.
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;

endmodule
