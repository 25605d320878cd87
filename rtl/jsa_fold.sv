// Reduction of a 68-bit unreduced sum to its canonical residue mod p, with 2^31 = 2^24 - 1.
module jsa_fold
  import jsa_pkg::*;
(
  input  logic              clk,
  input  logic              in_valid,
  input  logic [ACC_W-1:0]  in_value,
  output logic              out_valid,
  output logic [COEF_W-1:0] out_value
);

  if (FOLD_CYCLES != 4 || ACC_W != 68) begin : g_size_check
    $fatal(1, "jsa_fold is written for a 68-bit input and FOLD_CYCLES = 4");
  end

  // Every fold replaces the bits of a row above bit 30 (H) by H << 24 and ~H. The complement
  // stands for 2^w - 1 - H, so each complemented row of width w adds 2^w - 1. OFFSET is minus the
  // sum of these excesses over all six folds, mod p, plus 58p. The multiple of p clears bits 30:24,
  // so the constant fits into bits of the first fold's rows that are otherwise zero.
  localparam logic [36:0] OFFSET = 37'h1D_00FB_F878;

  // Row widths after each fold, from the bound of the sum
  localparam int W1 = 62;
  localparam int W2 = 55;
  localparam int W3 = 48;
  localparam int W4 = 41;
  localparam int W5 = 34;
  localparam int W6 = 33;

  // FOLD 1
  logic [W1-1:0] low_1;
  logic [W1-1:0] high_1;
  logic [W1-1:0] complement_1;
  logic [W1-1:0] sum_1;
  logic [W1-1:0] carry_1;

  assign low_1 = {25'b0, OFFSET[36:31], in_value[30:0]};
  assign high_1 = {1'b0, in_value[67:31], OFFSET[23:0]};
  assign complement_1 = {25'b0, ~in_value[67:31]};
  assign sum_1 = low_1 ^ high_1 ^ complement_1;
  assign carry_1 = {(low_1[W1-2:0] & high_1[W1-2:0]) | (low_1[W1-2:0] & complement_1[W1-2:0]) | (high_1[W1-2:0] & complement_1[W1-2:0]), 1'b0};

  // FOLD 2
  logic [W2-1:0] low_sum_2;
  logic [W2-1:0] low_carry_2;
  logic [W2-1:0] high_sum_2;
  logic [W2-1:0] high_carry_2;
  logic [W2-1:0] complement_sum_2;
  logic [W2-1:0] complement_carry_2;
  logic [W2-1:0] sum_2a;
  logic [W2-1:0] carry_2a;
  logic [W2-1:0] sum_2b;
  logic [W2-1:0] carry_2b;
  logic [W2-1:0] sum_2c;
  logic [W2-1:0] carry_2c;
  logic [W2-1:0] sum_2;
  logic [W2-1:0] carry_2;

  assign low_sum_2 = {24'b0, sum_1[30:0]};
  assign low_carry_2 = {24'b0, carry_1[30:0]};
  assign high_sum_2 = {sum_1[61:31], 24'b0};
  assign high_carry_2 = {carry_1[61:31], 24'b0};
  assign complement_sum_2 = {24'b0, ~sum_1[61:31]};
  assign complement_carry_2 = {24'b0, ~carry_1[61:31]};

  assign sum_2a = low_sum_2 ^ low_carry_2 ^ high_sum_2;
  assign carry_2a = {(low_sum_2[W2-2:0] & low_carry_2[W2-2:0]) | (low_sum_2[W2-2:0] & high_sum_2[W2-2:0]) | (low_carry_2[W2-2:0] & high_sum_2[W2-2:0]), 1'b0};
  assign sum_2b = high_carry_2 ^ complement_sum_2 ^ complement_carry_2;
  assign carry_2b = {(high_carry_2[W2-2:0] & complement_sum_2[W2-2:0]) | (high_carry_2[W2-2:0] & complement_carry_2[W2-2:0]) | (complement_sum_2[W2-2:0] & complement_carry_2[W2-2:0]), 1'b0};
  assign sum_2c = sum_2a ^ carry_2a ^ sum_2b;
  assign carry_2c = {(sum_2a[W2-2:0] & carry_2a[W2-2:0]) | (sum_2a[W2-2:0] & sum_2b[W2-2:0]) | (carry_2a[W2-2:0] & sum_2b[W2-2:0]), 1'b0};
  assign sum_2 = sum_2c ^ carry_2c ^ carry_2b;
  assign carry_2 = {(sum_2c[W2-2:0] & carry_2c[W2-2:0]) | (sum_2c[W2-2:0] & carry_2b[W2-2:0]) | (carry_2c[W2-2:0] & carry_2b[W2-2:0]), 1'b0};

  // FOLD 3
  // From here on H has 24 bits or fewer, so H << 24 and ~H share one row.
  logic [W3-1:0] low_sum_3;
  logic [W3-1:0] low_carry_3;
  logic [W3-1:0] mixed_sum_3;
  logic [W3-1:0] mixed_carry_3;
  logic [W3-1:0] sum_3a;
  logic [W3-1:0] carry_3a;
  logic [W3-1:0] sum_3;
  logic [W3-1:0] carry_3;

  assign low_sum_3 = {17'b0, sum_2[30:0]};
  assign low_carry_3 = {17'b0, carry_2[30:0]};
  assign mixed_sum_3 = {sum_2[54:31], ~sum_2[54:31]};
  assign mixed_carry_3 = {carry_2[54:31], ~carry_2[54:31]};

  assign sum_3a = low_sum_3 ^ low_carry_3 ^ mixed_sum_3;
  assign carry_3a = {(low_sum_3[W3-2:0] & low_carry_3[W3-2:0]) | (low_sum_3[W3-2:0] & mixed_sum_3[W3-2:0]) | (low_carry_3[W3-2:0] & mixed_sum_3[W3-2:0]), 1'b0};
  assign sum_3 = sum_3a ^ carry_3a ^ mixed_carry_3;
  assign carry_3 = {(sum_3a[W3-2:0] & carry_3a[W3-2:0]) | (sum_3a[W3-2:0] & mixed_carry_3[W3-2:0]) | (carry_3a[W3-2:0] & mixed_carry_3[W3-2:0]), 1'b0};

  logic [W3-1:0] sum_3_q;
  logic [W3-1:0] carry_3_q;

  always_ff @(posedge clk) begin
    sum_3_q <= sum_3;
    carry_3_q <= carry_3;
  end

  // FOLD 4
  logic [W4-1:0] low_sum_4;
  logic [W4-1:0] low_carry_4;
  logic [W4-1:0] mixed_sum_4;
  logic [W4-1:0] mixed_carry_4;
  logic [W4-1:0] sum_4a;
  logic [W4-1:0] carry_4a;
  logic [W4-1:0] sum_4;
  logic [W4-1:0] carry_4;

  assign low_sum_4 = {10'b0, sum_3_q[30:0]};
  assign low_carry_4 = {10'b0, carry_3_q[30:0]};
  assign mixed_sum_4 = {sum_3_q[47:31], 7'b0, ~sum_3_q[47:31]};
  assign mixed_carry_4 = {carry_3_q[47:31], 7'b0, ~carry_3_q[47:31]};

  assign sum_4a = low_sum_4 ^ low_carry_4 ^ mixed_sum_4;
  assign carry_4a = {(low_sum_4[W4-2:0] & low_carry_4[W4-2:0]) | (low_sum_4[W4-2:0] & mixed_sum_4[W4-2:0]) | (low_carry_4[W4-2:0] & mixed_sum_4[W4-2:0]), 1'b0};
  assign sum_4 = sum_4a ^ carry_4a ^ mixed_carry_4;
  assign carry_4 = {(sum_4a[W4-2:0] & carry_4a[W4-2:0]) | (sum_4a[W4-2:0] & mixed_carry_4[W4-2:0]) | (carry_4a[W4-2:0] & mixed_carry_4[W4-2:0]), 1'b0};

  // FOLD 5
  logic [W5-1:0] low_sum_5;
  logic [W5-1:0] low_carry_5;
  logic [W5-1:0] mixed_sum_5;
  logic [W5-1:0] mixed_carry_5;
  logic [W5-1:0] sum_5a;
  logic [W5-1:0] carry_5a;
  logic [W5-1:0] sum_5;
  logic [W5-1:0] carry_5;

  assign low_sum_5 = {3'b0, sum_4[30:0]};
  assign low_carry_5 = {3'b0, carry_4[30:0]};
  assign mixed_sum_5 = {sum_4[40:31], 14'b0, ~sum_4[40:31]};
  assign mixed_carry_5 = {carry_4[40:31], 14'b0, ~carry_4[40:31]};

  assign sum_5a = low_sum_5 ^ low_carry_5 ^ mixed_sum_5;
  assign carry_5a = {(low_sum_5[W5-2:0] & low_carry_5[W5-2:0]) | (low_sum_5[W5-2:0] & mixed_sum_5[W5-2:0]) | (low_carry_5[W5-2:0] & mixed_sum_5[W5-2:0]), 1'b0};
  assign sum_5 = sum_5a ^ carry_5a ^ mixed_carry_5;
  assign carry_5 = {(sum_5a[W5-2:0] & carry_5a[W5-2:0]) | (sum_5a[W5-2:0] & mixed_carry_5[W5-2:0]) | (carry_5a[W5-2:0] & mixed_carry_5[W5-2:0]), 1'b0};

  // FOLD 6
  logic [W6-1:0] low_sum_6;
  logic [W6-1:0] low_carry_6;
  logic [W6-1:0] mixed_sum_6;
  logic [W6-1:0] mixed_carry_6;
  logic [W6-1:0] sum_6a;
  logic [W6-1:0] carry_6a;
  logic [W6-1:0] sum_6;
  logic [W6-1:0] carry_6;

  assign low_sum_6 = {2'b0, sum_5[30:0]};
  assign low_carry_6 = {2'b0, carry_5[30:0]};
  assign mixed_sum_6 = {6'b0, sum_5[33:31], 21'b0, ~sum_5[33:31]};
  assign mixed_carry_6 = {6'b0, carry_5[33:31], 21'b0, ~carry_5[33:31]};

  assign sum_6a = low_sum_6 ^ low_carry_6 ^ mixed_sum_6;
  assign carry_6a = {(low_sum_6[W6-2:0] & low_carry_6[W6-2:0]) | (low_sum_6[W6-2:0] & mixed_sum_6[W6-2:0]) | (low_carry_6[W6-2:0] & mixed_sum_6[W6-2:0]), 1'b0};
  assign sum_6 = sum_6a ^ carry_6a ^ mixed_carry_6;
  assign carry_6 = {(sum_6a[W6-2:0] & carry_6a[W6-2:0]) | (sum_6a[W6-2:0] & mixed_carry_6[W6-2:0]) | (carry_6a[W6-2:0] & mixed_carry_6[W6-2:0]), 1'b0};

  logic [W6-1:0] sum_6_q;
  logic [W6-1:0] carry_6_q;

  always_ff @(posedge clk) begin
    sum_6_q <= sum_6;
    carry_6_q <= carry_6;
  end

  // CARRY-PROPAGATE ADD
  logic [W6-1:0] total_q;

  always_ff @(posedge clk) begin
    total_q <= sum_6_q + carry_6_q;
  end

  // LAST FOLD AND CONDITIONAL SUBTRACTION
  // The sum is below 2^33, so two bits are left above bit 30. Both candidates, before and after
  // subtracting p, are formed side by side from the fold of those two bits.
  logic [25:0] wrap;
  logic [30:0] shortfall;
  logic [30:0] folded;
  logic [31:0] reduced;                           // bit 31 is set when folded < p

  assign wrap = {total_q[32:31], 24'b0} - {24'b0, total_q[32:31]};
  assign shortfall = MODULUS - {5'b0, wrap};
  assign folded = total_q[30:0] + {5'b0, wrap};
  assign reduced = {1'b0, total_q[30:0]} - {1'b0, shortfall};

  always_ff @(posedge clk) begin
    out_value <= reduced[31] ? folded : reduced[30:0];
  end

  // VALID
  logic [FOLD_CYCLES-1:0] valid_q;

  always_ff @(posedge clk) begin
    valid_q <= {valid_q[FOLD_CYCLES-2:0], in_valid};
  end

  assign out_valid = valid_q[FOLD_CYCLES-1];

endmodule
