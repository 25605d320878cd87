// 256 x 32 SRAM macro with its read data held until the next read.
module jsa_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data                // valid two cycles after the read request
);

  logic [31:0] macro_data;
  logic        read_pending;
  logic        hold_clk;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // READ DATA HOLD
  // The macro output is only defined in the cycle after a read, so it is copied there.
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  jsa_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_data <= macro_data;
  end

endmodule
