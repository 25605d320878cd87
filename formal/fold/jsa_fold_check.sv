// Bit-level facts of jsa_fold, checked on free inputs and free pipeline registers.
module jsa_fold_check
  import jsa_pkg::*;
#(
  parameter int GROUP = 0
) (
  input logic             clk,
  input logic             in_valid,
  input logic [ACC_W-1:0] value
);

  localparam int W = 72;
  localparam logic [W-1:0] P = W'(MODULUS);

  // DESIGN
  logic              out_valid;
  logic [COEF_W-1:0] out_value;

  jsa_fold u_fold (
    .clk       (clk),
    .in_valid  (in_valid),
    .in_value  (value),
    .out_valid (out_valid),
    .out_value (out_value)
  );

  // HELPERS
  function automatic logic [W-1:0] wide(input logic [W-1:0] x);
    return x;
  endfunction

  function automatic logic [W-1:0] power(input int bits);
    return W'(1) << bits;
  endfunction

  // Carry that a 3:2 compression of rows of the given width drops above its top bit
  function automatic logic [W-1:0] dropped(input logic a, input logic b, input logic c, input int width);
    return W'((a & b) | (a & c) | (b & c)) << width;
  endfunction

  // Row holding H << 24 and the complement of H in the low bits
  function automatic logic [W-1:0] mixed(input logic [W-1:0] high, input int bits);
    return (high << 24) + power(bits) - 1 - high;
  endfunction

  // STEP AND HISTORY
  // Every register holds any value in the first step, so a fact checked there holds in every
  // state. Facts across a clock edge compare the step after with values recorded before it.
  logic [2:0]             age = 3'd0;
  logic                   first;
  logic                   second;
  logic [47:0]            sum_3_before;
  logic [47:0]            carry_3_before;
  logic [32:0]            sum_6_before;
  logic [32:0]            carry_6_before;
  logic [W-1:0]           total_before;
  logic [W-1:0]           residue_before;
  logic [W-1:0]           total;
  logic [W-1:0]           folded;
  logic [FOLD_CYCLES-1:0] valid_before = '0;
  logic [FOLD_CYCLES-1:0] valid_known = '0;

  assign first = age == 3'd0;
  assign second = age == 3'd1;

  // last stage as plain arithmetic
  assign total = W'(u_fold.total_q);
  assign folded = total - P * W'(u_fold.total_q[32:31]);

  always_ff @(posedge clk) begin
    if (age != 3'd7) begin
      age <= age + 3'd1;
    end
    sum_3_before <= u_fold.sum_3;
    carry_3_before <= u_fold.carry_3;
    sum_6_before <= u_fold.sum_6;
    carry_6_before <= u_fold.carry_6;
    total_before <= wide(u_fold.sum_6_q) + wide(u_fold.carry_6_q);
    residue_before <= folded >= P ? folded - P : folded;
    valid_before <= {valid_before[FOLD_CYCLES-2:0], in_valid};
    valid_known <= {valid_known[FOLD_CYCLES-2:0], 1'b1};
  end

  // FACTS
  // Each fact is small enough for the solver on its own: one 3:2 compression, the wiring of one
  // row, the widths of a fold's rows or one register stage. A whole fold against plain arithmetic
  // is not, so jsa_fold_compose.smt2 states every fact again as an integer constraint under the
  // label used here, and proves from them that out_value = in_value mod p. prove.sh fails unless
  // the labels proved here and those used there agree one for one and in order.
  //
  // GROUP picks the facts of one task: 0 for the register stages, n for fold n and 7 for the
  // valid delay. Each fold is checked with its input rows cut free (see the .sby file), because
  // the solver stalls on the logic in front of it. A fact that holds for free inputs holds for the
  // driven ones. No sum here comes near 2^72.
  always_comb begin
    if (first && GROUP == 1) begin
      input_width: assert (wide(value) < power(68));
      fold_1_low: assert (wide(u_fold.low_1) == (W'(58) << 31) + W'(value[30:0]));
      fold_1_high: assert (wide(u_fold.high_1) == (W'(value[67:31]) << 24) + W'(24'hFB_F878));
      fold_1_complement: assert (wide(u_fold.complement_1) == power(37) - 1 - W'(value[67:31]));
      fold_1_range: assert (wide(u_fold.sum_1) < power(62) && wide(u_fold.carry_1) < power(62));
      fold_1_compress: assert (wide(u_fold.sum_1) + wide(u_fold.carry_1) + dropped(u_fold.low_1[61], u_fold.high_1[61], u_fold.complement_1[61], 62)
        == wide(u_fold.low_1) + wide(u_fold.high_1) + wide(u_fold.complement_1));
    end

    if (first && GROUP == 2) begin
      fold_2_low_sum: assert (wide(u_fold.low_sum_2) == W'(u_fold.sum_1[30:0]));
      fold_2_low_carry: assert (wide(u_fold.low_carry_2) == W'(u_fold.carry_1[30:0]));
      fold_2_high_sum: assert (wide(u_fold.high_sum_2) == W'(u_fold.sum_1[61:31]) << 24);
      fold_2_high_carry: assert (wide(u_fold.high_carry_2) == W'(u_fold.carry_1[61:31]) << 24);
      fold_2_complement_sum: assert (wide(u_fold.complement_sum_2) == power(31) - 1 - W'(u_fold.sum_1[61:31]));
      fold_2_complement_carry: assert (wide(u_fold.complement_carry_2) == power(31) - 1 - W'(u_fold.carry_1[61:31]));
      fold_2_range: assert (wide(u_fold.sum_2a) < power(55) && wide(u_fold.carry_2a) < power(55)
        && wide(u_fold.sum_2b) < power(55) && wide(u_fold.carry_2b) < power(55)
        && wide(u_fold.sum_2c) < power(55) && wide(u_fold.carry_2c) < power(55)
        && wide(u_fold.sum_2) < power(55) && wide(u_fold.carry_2) < power(55));
      fold_2_compress_a: assert (wide(u_fold.sum_2a) + wide(u_fold.carry_2a) + dropped(u_fold.low_sum_2[54], u_fold.low_carry_2[54], u_fold.high_sum_2[54], 55)
        == wide(u_fold.low_sum_2) + wide(u_fold.low_carry_2) + wide(u_fold.high_sum_2));
      fold_2_compress_b: assert (wide(u_fold.sum_2b) + wide(u_fold.carry_2b) + dropped(u_fold.high_carry_2[54], u_fold.complement_sum_2[54], u_fold.complement_carry_2[54], 55)
        == wide(u_fold.high_carry_2) + wide(u_fold.complement_sum_2) + wide(u_fold.complement_carry_2));
      fold_2_compress_c: assert (wide(u_fold.sum_2c) + wide(u_fold.carry_2c) + dropped(u_fold.sum_2a[54], u_fold.carry_2a[54], u_fold.sum_2b[54], 55)
        == wide(u_fold.sum_2a) + wide(u_fold.carry_2a) + wide(u_fold.sum_2b));
      fold_2_compress: assert (wide(u_fold.sum_2) + wide(u_fold.carry_2) + dropped(u_fold.sum_2c[54], u_fold.carry_2c[54], u_fold.carry_2b[54], 55)
        == wide(u_fold.sum_2c) + wide(u_fold.carry_2c) + wide(u_fold.carry_2b));
    end

    if (first && GROUP == 3) begin
      fold_3_low_sum: assert (wide(u_fold.low_sum_3) == W'(u_fold.sum_2[30:0]));
      fold_3_low_carry: assert (wide(u_fold.low_carry_3) == W'(u_fold.carry_2[30:0]));
      fold_3_mixed_sum: assert (wide(u_fold.mixed_sum_3) == mixed(W'(u_fold.sum_2[54:31]), 24));
      fold_3_mixed_carry: assert (wide(u_fold.mixed_carry_3) == mixed(W'(u_fold.carry_2[54:31]), 24));
      fold_3_range: assert (wide(u_fold.sum_3a) < power(48) && wide(u_fold.carry_3a) < power(48)
        && wide(u_fold.sum_3) < power(48) && wide(u_fold.carry_3) < power(48));
      fold_3_compress_a: assert (wide(u_fold.sum_3a) + wide(u_fold.carry_3a) + dropped(u_fold.low_sum_3[47], u_fold.low_carry_3[47], u_fold.mixed_sum_3[47], 48)
        == wide(u_fold.low_sum_3) + wide(u_fold.low_carry_3) + wide(u_fold.mixed_sum_3));
      fold_3_compress: assert (wide(u_fold.sum_3) + wide(u_fold.carry_3) + dropped(u_fold.sum_3a[47], u_fold.carry_3a[47], u_fold.mixed_carry_3[47], 48)
        == wide(u_fold.sum_3a) + wide(u_fold.carry_3a) + wide(u_fold.mixed_carry_3));
    end

    if (first && GROUP == 4) begin
      fold_4_low_sum: assert (wide(u_fold.low_sum_4) == W'(u_fold.sum_3_q[30:0]));
      fold_4_low_carry: assert (wide(u_fold.low_carry_4) == W'(u_fold.carry_3_q[30:0]));
      fold_4_mixed_sum: assert (wide(u_fold.mixed_sum_4) == mixed(W'(u_fold.sum_3_q[47:31]), 17));
      fold_4_mixed_carry: assert (wide(u_fold.mixed_carry_4) == mixed(W'(u_fold.carry_3_q[47:31]), 17));
      fold_4_range: assert (wide(u_fold.sum_4a) < power(41) && wide(u_fold.carry_4a) < power(41)
        && wide(u_fold.sum_4) < power(41) && wide(u_fold.carry_4) < power(41));
      fold_4_compress_a: assert (wide(u_fold.sum_4a) + wide(u_fold.carry_4a) + dropped(u_fold.low_sum_4[40], u_fold.low_carry_4[40], u_fold.mixed_sum_4[40], 41)
        == wide(u_fold.low_sum_4) + wide(u_fold.low_carry_4) + wide(u_fold.mixed_sum_4));
      fold_4_compress: assert (wide(u_fold.sum_4) + wide(u_fold.carry_4) + dropped(u_fold.sum_4a[40], u_fold.carry_4a[40], u_fold.mixed_carry_4[40], 41)
        == wide(u_fold.sum_4a) + wide(u_fold.carry_4a) + wide(u_fold.mixed_carry_4));
    end

    if (first && GROUP == 5) begin
      fold_5_low_sum: assert (wide(u_fold.low_sum_5) == W'(u_fold.sum_4[30:0]));
      fold_5_low_carry: assert (wide(u_fold.low_carry_5) == W'(u_fold.carry_4[30:0]));
      fold_5_mixed_sum: assert (wide(u_fold.mixed_sum_5) == mixed(W'(u_fold.sum_4[40:31]), 10));
      fold_5_mixed_carry: assert (wide(u_fold.mixed_carry_5) == mixed(W'(u_fold.carry_4[40:31]), 10));
      fold_5_range: assert (wide(u_fold.sum_5a) < power(34) && wide(u_fold.carry_5a) < power(34)
        && wide(u_fold.sum_5) < power(34) && wide(u_fold.carry_5) < power(34));
      fold_5_compress_a: assert (wide(u_fold.sum_5a) + wide(u_fold.carry_5a) + dropped(u_fold.low_sum_5[33], u_fold.low_carry_5[33], u_fold.mixed_sum_5[33], 34)
        == wide(u_fold.low_sum_5) + wide(u_fold.low_carry_5) + wide(u_fold.mixed_sum_5));
      fold_5_compress: assert (wide(u_fold.sum_5) + wide(u_fold.carry_5) + dropped(u_fold.sum_5a[33], u_fold.carry_5a[33], u_fold.mixed_carry_5[33], 34)
        == wide(u_fold.sum_5a) + wide(u_fold.carry_5a) + wide(u_fold.mixed_carry_5));
    end

    if (first && GROUP == 6) begin
      fold_6_low_sum: assert (wide(u_fold.low_sum_6) == W'(u_fold.sum_5[30:0]));
      fold_6_low_carry: assert (wide(u_fold.low_carry_6) == W'(u_fold.carry_5[30:0]));
      fold_6_mixed_sum: assert (wide(u_fold.mixed_sum_6) == mixed(W'(u_fold.sum_5[33:31]), 3));
      fold_6_mixed_carry: assert (wide(u_fold.mixed_carry_6) == mixed(W'(u_fold.carry_5[33:31]), 3));
      fold_6_range: assert (wide(u_fold.sum_6a) < power(33) && wide(u_fold.carry_6a) < power(33)
        && wide(u_fold.sum_6) < power(33) && wide(u_fold.carry_6) < power(33));
      fold_6_compress_a: assert (wide(u_fold.sum_6a) + wide(u_fold.carry_6a) + dropped(u_fold.low_sum_6[32], u_fold.low_carry_6[32], u_fold.mixed_sum_6[32], 33)
        == wide(u_fold.low_sum_6) + wide(u_fold.low_carry_6) + wide(u_fold.mixed_sum_6));
      fold_6_compress: assert (wide(u_fold.sum_6) + wide(u_fold.carry_6) + dropped(u_fold.sum_6a[32], u_fold.carry_6a[32], u_fold.mixed_carry_6[32], 33)
        == wide(u_fold.sum_6a) + wide(u_fold.carry_6a) + wide(u_fold.mixed_carry_6));
    end

    if (second && GROUP == 0) begin
      stage_3: assert (u_fold.sum_3_q == sum_3_before && u_fold.carry_3_q == carry_3_before);
      stage_6: assert (u_fold.sum_6_q == sum_6_before && u_fold.carry_6_q == carry_6_before);
      stage_add: assert (total == total_before % power(33));
      stage_last: assert (W'(out_value) == residue_before);
    end

    if (GROUP == 7) begin
      valid_delay: assert (!valid_known[FOLD_CYCLES-1] || out_valid == valid_before[FOLD_CYCLES-1]);
    end
  end

endmodule
