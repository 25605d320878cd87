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

  // Carry that a 3:2 compression of rows of the given width drops above its top bit
  function automatic logic [W-1:0] dropped(input logic a, input logic b, input logic c, input int width);
    return W'((a & b) | (a & c) | (b & c)) << width;
  endfunction

  // Row holding H << 24 and the complement of H in the low bits
  function automatic logic [W-1:0] mixed(input logic [W-1:0] high, input int bits);
    return (high << 24) + ((W'(1) << bits) - 1) - high;
  endfunction

  // FACTS OF THE FOLDS
  // Each fact is small enough for the solver on its own: one 3:2 compression, the wiring of one
  // row, one register stage or the last stage. A whole fold against plain arithmetic is not, so
  // jsa_fold_compose.smt2 states the same facts as integer constraints, in the same order, and
  // proves from them that out_value = in_value mod p. No sum here comes near 2^72.
  //
  // GROUP picks the facts of one task: 0 for the register stages, n for fold n. Each fold is
  // checked with its input rows cut free (see the .sby file), because the solver stalls on the
  // logic in front of it. A fact that holds for free inputs holds for the driven ones.
  logic [40:0] holds_first;

  always_comb begin
    // fold 1
    holds_first[0] = wide(u_fold.low_1) == (W'(58) << 31) + W'(value[30:0]);
    holds_first[1] = wide(u_fold.high_1) == (W'(value[67:31]) << 24) + W'(24'hFB_F878);
    holds_first[2] = wide(u_fold.complement_1) == (W'(1) << 37) - 1 - W'(value[67:31]);
    holds_first[3] = wide(u_fold.sum_1) + wide(u_fold.carry_1) + dropped(u_fold.low_1[61], u_fold.high_1[61], u_fold.complement_1[61], 62)
      == wide(u_fold.low_1) + wide(u_fold.high_1) + wide(u_fold.complement_1);

    // fold 2
    holds_first[4] = wide(u_fold.low_sum_2) == W'(u_fold.sum_1[30:0]);
    holds_first[5] = wide(u_fold.low_carry_2) == W'(u_fold.carry_1[30:0]);
    holds_first[6] = wide(u_fold.high_sum_2) == W'(u_fold.sum_1[61:31]) << 24;
    holds_first[7] = wide(u_fold.high_carry_2) == W'(u_fold.carry_1[61:31]) << 24;
    holds_first[8] = wide(u_fold.complement_sum_2) == (W'(1) << 31) - 1 - W'(u_fold.sum_1[61:31]);
    holds_first[9] = wide(u_fold.complement_carry_2) == (W'(1) << 31) - 1 - W'(u_fold.carry_1[61:31]);
    holds_first[10] = wide(u_fold.sum_2a) + wide(u_fold.carry_2a) + dropped(u_fold.low_sum_2[54], u_fold.low_carry_2[54], u_fold.high_sum_2[54], 55)
      == wide(u_fold.low_sum_2) + wide(u_fold.low_carry_2) + wide(u_fold.high_sum_2);
    holds_first[11] = wide(u_fold.sum_2b) + wide(u_fold.carry_2b) + dropped(u_fold.high_carry_2[54], u_fold.complement_sum_2[54], u_fold.complement_carry_2[54], 55)
      == wide(u_fold.high_carry_2) + wide(u_fold.complement_sum_2) + wide(u_fold.complement_carry_2);
    holds_first[12] = wide(u_fold.sum_2c) + wide(u_fold.carry_2c) + dropped(u_fold.sum_2a[54], u_fold.carry_2a[54], u_fold.sum_2b[54], 55)
      == wide(u_fold.sum_2a) + wide(u_fold.carry_2a) + wide(u_fold.sum_2b);
    holds_first[13] = wide(u_fold.sum_2) + wide(u_fold.carry_2) + dropped(u_fold.sum_2c[54], u_fold.carry_2c[54], u_fold.carry_2b[54], 55)
      == wide(u_fold.sum_2c) + wide(u_fold.carry_2c) + wide(u_fold.carry_2b);

    // fold 3
    holds_first[14] = wide(u_fold.low_sum_3) == W'(u_fold.sum_2[30:0]);
    holds_first[15] = wide(u_fold.low_carry_3) == W'(u_fold.carry_2[30:0]);
    holds_first[16] = wide(u_fold.mixed_sum_3) == mixed(W'(u_fold.sum_2[54:31]), 24);
    holds_first[17] = wide(u_fold.mixed_carry_3) == mixed(W'(u_fold.carry_2[54:31]), 24);
    holds_first[18] = wide(u_fold.sum_3a) + wide(u_fold.carry_3a) + dropped(u_fold.low_sum_3[47], u_fold.low_carry_3[47], u_fold.mixed_sum_3[47], 48)
      == wide(u_fold.low_sum_3) + wide(u_fold.low_carry_3) + wide(u_fold.mixed_sum_3);
    holds_first[19] = wide(u_fold.sum_3) + wide(u_fold.carry_3) + dropped(u_fold.sum_3a[47], u_fold.carry_3a[47], u_fold.mixed_carry_3[47], 48)
      == wide(u_fold.sum_3a) + wide(u_fold.carry_3a) + wide(u_fold.mixed_carry_3);

    // fold 4
    holds_first[20] = wide(u_fold.low_sum_4) == W'(u_fold.sum_3_q[30:0]);
    holds_first[21] = wide(u_fold.low_carry_4) == W'(u_fold.carry_3_q[30:0]);
    holds_first[22] = wide(u_fold.mixed_sum_4) == mixed(W'(u_fold.sum_3_q[47:31]), 17);
    holds_first[23] = wide(u_fold.mixed_carry_4) == mixed(W'(u_fold.carry_3_q[47:31]), 17);
    holds_first[24] = wide(u_fold.sum_4a) + wide(u_fold.carry_4a) + dropped(u_fold.low_sum_4[40], u_fold.low_carry_4[40], u_fold.mixed_sum_4[40], 41)
      == wide(u_fold.low_sum_4) + wide(u_fold.low_carry_4) + wide(u_fold.mixed_sum_4);
    holds_first[25] = wide(u_fold.sum_4) + wide(u_fold.carry_4) + dropped(u_fold.sum_4a[40], u_fold.carry_4a[40], u_fold.mixed_carry_4[40], 41)
      == wide(u_fold.sum_4a) + wide(u_fold.carry_4a) + wide(u_fold.mixed_carry_4);

    // fold 5
    holds_first[26] = wide(u_fold.low_sum_5) == W'(u_fold.sum_4[30:0]);
    holds_first[27] = wide(u_fold.low_carry_5) == W'(u_fold.carry_4[30:0]);
    holds_first[28] = wide(u_fold.mixed_sum_5) == mixed(W'(u_fold.sum_4[40:31]), 10);
    holds_first[29] = wide(u_fold.mixed_carry_5) == mixed(W'(u_fold.carry_4[40:31]), 10);
    holds_first[30] = wide(u_fold.sum_5a) + wide(u_fold.carry_5a) + dropped(u_fold.low_sum_5[33], u_fold.low_carry_5[33], u_fold.mixed_sum_5[33], 34)
      == wide(u_fold.low_sum_5) + wide(u_fold.low_carry_5) + wide(u_fold.mixed_sum_5);
    holds_first[31] = wide(u_fold.sum_5) + wide(u_fold.carry_5) + dropped(u_fold.sum_5a[33], u_fold.carry_5a[33], u_fold.mixed_carry_5[33], 34)
      == wide(u_fold.sum_5a) + wide(u_fold.carry_5a) + wide(u_fold.mixed_carry_5);

    // fold 6
    holds_first[32] = wide(u_fold.low_sum_6) == W'(u_fold.sum_5[30:0]);
    holds_first[33] = wide(u_fold.low_carry_6) == W'(u_fold.carry_5[30:0]);
    holds_first[34] = wide(u_fold.mixed_sum_6) == mixed(W'(u_fold.sum_5[33:31]), 3);
    holds_first[35] = wide(u_fold.mixed_carry_6) == mixed(W'(u_fold.carry_5[33:31]), 3);
    holds_first[36] = wide(u_fold.sum_6a) + wide(u_fold.carry_6a) + dropped(u_fold.low_sum_6[32], u_fold.low_carry_6[32], u_fold.mixed_sum_6[32], 33)
      == wide(u_fold.low_sum_6) + wide(u_fold.low_carry_6) + wide(u_fold.mixed_sum_6);
    holds_first[37] = wide(u_fold.sum_6) + wide(u_fold.carry_6) + dropped(u_fold.sum_6a[32], u_fold.carry_6a[32], u_fold.mixed_carry_6[32], 33)
      == wide(u_fold.sum_6a) + wide(u_fold.carry_6a) + wide(u_fold.mixed_carry_6);

    // widths that the composition takes for granted
    holds_first[38] = u_fold.W1 == 62 && u_fold.W2 == 55 && u_fold.W3 == 48;
    holds_first[39] = u_fold.W4 == 41 && u_fold.W5 == 34 && u_fold.W6 == 33;
    holds_first[40] = FOLD_CYCLES == 4;
  end

  // FACTS ACROSS A CLOCK EDGE
  // The step before is recorded here and compared after the edge.
  logic [2:0]        age = 3'd0;
  logic [47:0]       sum_3_before;
  logic [47:0]       carry_3_before;
  logic [32:0]       sum_6_before;
  logic [32:0]       carry_6_before;
  logic [W-1:0]      total_before;
  logic [W-1:0]      residue_before;
  logic [W-1:0]      total;
  logic [W-1:0]      folded;
  logic [FOLD_CYCLES-1:0] valid_before = '0;
  logic [FOLD_CYCLES-1:0] valid_known = '0;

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

  logic [4:0] holds_edge;

  always_comb begin
    holds_edge[0] = u_fold.sum_3_q == sum_3_before && u_fold.carry_3_q == carry_3_before;
    holds_edge[1] = u_fold.sum_6_q == sum_6_before && u_fold.carry_6_q == carry_6_before;
    holds_edge[2] = total == total_before % (W'(1) << 33);
    holds_edge[3] = W'(out_value) == residue_before;
    holds_edge[4] = !valid_known[FOLD_CYCLES-1] || out_valid == valid_before[FOLD_CYCLES-1];
  end

  // CHECKS
  // Every register holds any value in the first step, so checking each fact once covers all states.
  function automatic int group_of(input int fact);
    if (fact <= 3) begin
      return 1;
    end
    if (fact <= 13) begin
      return 2;
    end
    if (fact <= 19) begin
      return 3;
    end
    if (fact <= 25) begin
      return 4;
    end
    if (fact <= 31) begin
      return 5;
    end
    if (fact <= 37) begin
      return 6;
    end
    return 0;
  endfunction

  always_comb begin
    if (age == 3'd0) begin
      for (int k = 0; k < 41; k++) begin
        if (group_of(k) == GROUP) begin
          assert (holds_first[k]);
        end
      end
    end
    if (age == 3'd1 && GROUP == 0) begin
      for (int k = 0; k < 4; k++) begin
        assert (holds_edge[k]);
      end
    end
    if (GROUP == 0) begin
      assert (holds_edge[4]);
    end
  end

endmodule
