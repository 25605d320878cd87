// Behavioural model of the kit's LVT clock gate, for simulation only.
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
