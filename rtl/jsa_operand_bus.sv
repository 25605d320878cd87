// Operand bus: launch register in the west strip and one retiming register per tile column.
module jsa_operand_bus
  import jsa_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         scan_en,
  input  logic                                         strip_reset_n,
  input  logic [TILE_COLUMNS-1:0]                      column_reset_n,
  input  op_code_t                                     op_code,
  input  logic                                         op_slot,
  input  logic [1:0]                                   op_index,
  input  logic [EXT_W-1:0]                             op_data,
  input  logic [TILES-1:0]                             op_select,      // tile 4 * row + column
  output op_code_t [TILE_COLUMNS-1:0]                  column_code,
  output logic [TILE_COLUMNS-1:0]                      column_slot,
  output logic [TILE_COLUMNS-1:0][1:0]                 column_index,
  output logic [TILE_COLUMNS-1:0][EXT_W-1:0]           column_data,
  output logic [TILE_COLUMNS-1:0][TILE_ROWS-1:0]       column_select   // by row
);

  // LAUNCH REGISTER
  op_code_t               launch_code;
  logic                   launch_slot;
  logic [1:0]             launch_index;
  logic [EXT_W-1:0]       launch_data;
  logic [TILES-1:0]       launch_select;
  logic                   launch_clk;

  always_ff @(posedge clk) begin
    if (!strip_reset_n) begin
      launch_code <= OP_NOP;
    end else begin
      launch_code <= op_code;
    end
  end

  // Operand fields only change with an operation, so they are clock gated on it.
  jsa_clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (op_code != OP_NOP),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_slot <= op_slot;
    launch_index <= op_index;
    launch_data <= op_data;
    launch_select <= op_select;
  end

  // COLUMN RETIMING REGISTERS
  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_column
    op_code_t               code;
    logic                   slot;
    logic [1:0]             index;
    logic [EXT_W-1:0]       data;
    logic [TILE_ROWS-1:0]   select;
    logic                   column_clk;

    always_ff @(posedge clk) begin
      if (!column_reset_n[column]) begin
        code <= OP_NOP;
      end else begin
        code <= launch_code;
      end
    end

    jsa_clock_gate u_gate (
      .clk       (clk),
      .enable    (launch_code != OP_NOP),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      slot <= launch_slot;
      index <= launch_index;
      data <= launch_data;
      for (int row = 0; row < TILE_ROWS; row++) begin
        select[row] <= launch_select[TILE_COLUMNS*row + column];
      end
    end

    assign column_code[column] = code;
    assign column_slot[column] = slot;
    assign column_index[column] = index;
    assign column_data[column] = data;
    assign column_select[column] = select;
  end

endmodule
