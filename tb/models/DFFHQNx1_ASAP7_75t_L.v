// Behavioural model of the kit's LVT flop with inverted output, for simulation only.
module DFFHQNx1_ASAP7_75t_L (QN, D, CLK);
  output reg QN;
  input D;
  input CLK;

  always @(posedge CLK)
    QN <= !D;

endmodule
