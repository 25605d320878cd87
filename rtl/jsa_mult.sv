// Unsigned 31 x 31 multiplier: radix-4 Booth rows, a carry-save tree, then the final add.
module jsa_mult
  import jsa_pkg::*;
(
  input  logic                  clk,
  input  logic [COEF_W-1:0]     a,
  input  logic [COEF_W-1:0]     b,
  output logic [2*COEF_W-1:0]   product
);

  localparam int ROWS = 16;
  localparam int WIDTH = 2 * COEF_W;

  if (MULT_CYCLES != 2) begin : g_latency_check
    $fatal(1, "jsa_mult is pipelined for MULT_CYCLES = 2");
  end

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x,
                                                  input logic [WIDTH-1:0] y,
                                                  input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = x ^ y ^ z;
    carry = {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
    return {carry, sum};
  endfunction

  // BOOTH ROWS
  // Row m holds digit m of b times a, with its sign extension folded into constant ones. The row
  // after a negative digit carries the +1 of the two's complement two places below its own LSB.
  logic [32:0]      recoded;                      // b with a zero below and above
  logic [ROWS-1:0]  one;
  logic [ROWS-1:0]  two;
  logic [ROWS-1:0]  negative;
  logic [31:0]      magnitude [ROWS];
  logic [31:0]      digit [ROWS];
  logic [WIDTH-1:0] rows_0 [ROWS];

  assign recoded = {1'b0, b, 1'b0};

  always_comb begin
    for (int m = 0; m < ROWS; m++) begin
      one[m] = recoded[2*m+1] ^ recoded[2*m];
      two[m] = (recoded[2*m+2] & ~recoded[2*m+1] & ~recoded[2*m]) | (~recoded[2*m+2] & recoded[2*m+1] & recoded[2*m]);
      negative[m] = recoded[2*m+2];
      magnitude[m] = ({32{one[m]}} & {1'b0, a}) | ({32{two[m]}} & {a, 1'b0});
      digit[m] = magnitude[m] ^ {32{negative[m]}};
    end
  end

  always_comb begin
    rows_0[0] = {27'b0, ~negative[0], negative[0], negative[0], digit[0]};
    for (int m = 1; m < ROWS - 1; m++) begin
      rows_0[m] = ({28'b0, 1'b1, ~negative[m], digit[m]} << (2 * m)) | (WIDTH'(negative[m-1]) << (2 * m - 2));
    end
    rows_0[ROWS-1] = {digit[ROWS-1], 30'b0} | (WIDTH'(negative[ROWS-2]) << (2 * ROWS - 4));
  end

  // CARRY-SAVE TREE
  logic [WIDTH-1:0] rows_1 [11];
  logic [WIDTH-1:0] rows_2 [8];
  logic [WIDTH-1:0] rows_3 [6];
  logic [WIDTH-1:0] rows_4 [4];
  logic [WIDTH-1:0] rows_5 [3];
  logic [WIDTH-1:0] rows_6 [2];

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      {rows_1[2*g+1], rows_1[2*g]} = compress(rows_0[3*g], rows_0[3*g+1], rows_0[3*g+2]);
    end
    rows_1[10] = rows_0[15];

    for (int g = 0; g < 3; g++) begin
      {rows_2[2*g+1], rows_2[2*g]} = compress(rows_1[3*g], rows_1[3*g+1], rows_1[3*g+2]);
    end
    rows_2[6] = rows_1[9];
    rows_2[7] = rows_1[10];

    for (int g = 0; g < 2; g++) begin
      {rows_3[2*g+1], rows_3[2*g]} = compress(rows_2[3*g], rows_2[3*g+1], rows_2[3*g+2]);
    end
    rows_3[4] = rows_2[6];
    rows_3[5] = rows_2[7];

    for (int g = 0; g < 2; g++) begin
      {rows_4[2*g+1], rows_4[2*g]} = compress(rows_3[3*g], rows_3[3*g+1], rows_3[3*g+2]);
    end

    {rows_5[1], rows_5[0]} = compress(rows_4[0], rows_4[1], rows_4[2]);
    rows_5[2] = rows_4[3];

    {rows_6[1], rows_6[0]} = compress(rows_5[0], rows_5[1], rows_5[2]);
  end

  // STAGE REGISTERS
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;

  always_ff @(posedge clk) begin
    sum_q <= rows_6[0];
    carry_q <= rows_6[1];
  end

  always_ff @(posedge clk) begin
    product <= sum_q + carry_q;
  end

endmodule
