// Stream out: a two-entry register slice for round sums.
module jsa_stream_out
  import jsa_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,                  // core reset, for m_axis_tvalid
  input  logic             strip_reset_n,            // east strip copy, one edge later
  input  logic             sum_valid,
  input  logic [EXT_W-1:0] sum_data,
  output logic [127:0]     m_axis_tdata,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic             m_axis_tlast,
  output logic             sum_sent                  // a cycle after each handshake
);

  // The sequencer only reads a round out while fewer than two sums are outstanding, so a sum
  // never arrives with both entries full.
  logic             spare_valid;
  logic [EXT_W-1:0] spare_data;
  logic             output_free;
  logic             load_output;
  logic             load_spare;
  logic [EXT_W-1:0] output_next;

  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign load_output = output_free & (spare_valid | sum_valid);
  assign load_spare = sum_valid & ~(output_free & ~spare_valid);
  assign output_next = spare_valid ? spare_data : sum_data;

  // m_axis_tvalid closes at the edge at which the core logic enters reset. The rest of the slice
  // follows an edge later with the strip, while m_axis_tvalid is already held low.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= spare_valid | sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!strip_reset_n) begin
      spare_valid <= 1'b0;
    end else if (load_spare) begin
      spare_valid <= 1'b1;
    end else if (output_free) begin
      spare_valid <= 1'b0;
    end
  end

  // HANDSHAKE COUNT
  // The handshake leaves for the sequencer and STATUS.SUMS in the west strip from a flop, since
  // m_axis_tready arrives late in the cycle at the east edge.
  always_ff @(posedge clk) begin
    if (!strip_reset_n) begin
      sum_sent <= 1'b0;
    end else begin
      sum_sent <= m_axis_tvalid & m_axis_tready;
    end
  end

  // OUTPUT REGISTER
  // Both data registers take plain enables. Their enables depend on m_axis_tready, whose input
  // delay leaves too little of the cycle for the earlier clock of a clock gate.
  always_ff @(posedge clk) begin
    if (load_output) begin
      for (int j = 0; j < 4; j++) begin
        m_axis_tdata[32*j +: 32] <= {1'b0, output_next[COEF_W*j +: COEF_W]};
      end
    end
  end

  assign m_axis_tlast = 1'b1;

  // SPARE ENTRY
  always_ff @(posedge clk) begin
    if (load_spare) begin
      spare_data <= sum_data;
    end
  end

endmodule
