// Multiplier lane: operand registers, base-field product, accumulator and fold.
module jsa_tile_lane
  import jsa_pkg::*;
(
  input  logic                               clk,
  input  logic [COEF_W-1:0]                  a_coefficient,
  input  logic [EXT_W-1:0]                   b_word,
  input  logic [3:0]                         b_select,     // one-hot coefficient of b_word
  input  logic                               wrap,         // term of x^4, counted three times
  input  logic                               job_start,
  input  logic                               job_last,
  input  logic                               job_init,     // job starts from init_value, not from 0
  input  logic [COEF_W-1:0]                  init_value,
  output logic                               result_valid,
  output logic [COEF_W-1:0]                  result
);

  // OPERAND REGISTERS
  logic [COEF_W-1:0] b_selected;
  logic [COEF_W-1:0] a_q;
  logic [COEF_W-1:0] b_q;

  always_comb begin
    b_selected = '0;
    for (int k = 0; k < 4; k++) begin
      b_selected |= {COEF_W{b_select[k]}} & b_word[k*COEF_W +: COEF_W];
    end
  end

  always_ff @(posedge clk) begin
    a_q <= a_coefficient;
    b_q <= b_selected;
  end

  // JOB FLAGS
  // The flags travel beside the operands and meet the product at the accumulator.
  typedef struct packed {
    logic wrap;
    logic start;
    logic last;
    logic init;
  } job_flags_t;

  job_flags_t flags_q [MULT_CYCLES+1];

  always_ff @(posedge clk) begin
    flags_q[0] <= '{wrap: wrap, start: job_start, last: job_last, init: job_init};
    for (int stage = 1; stage <= MULT_CYCLES; stage++) begin
      flags_q[stage] <= flags_q[stage-1];
    end
  end

  // MULTIPLIER
  logic [2*COEF_W-1:0] product;

  jsa_mult u_mult (
    .clk     (clk),
    .a       (a_q),
    .b       (b_q),
    .product (product)
  );

  // ACCUMULATOR
  // A wrapped term adds the product twice more (3 = 1 + 2), as one extra shifted row.
  job_flags_t        product_flags;
  logic [ACC_W-1:0]  base;
  logic [ACC_W-1:0]  single;
  logic [ACC_W-1:0]  doubled;
  logic [ACC_W-1:0]  partial_sum;
  logic [ACC_W-1:0]  partial_carry;
  logic [ACC_W-1:0]  acc_q;
  logic              acc_last_q;

  assign product_flags = flags_q[MULT_CYCLES];

  always_comb begin
    if (!product_flags.start) begin
      base = acc_q;
    end else if (product_flags.init) begin
      base = {{(ACC_W-COEF_W){1'b0}}, init_value};
    end else begin
      base = '0;
    end
  end

  assign single = {{(ACC_W-2*COEF_W){1'b0}}, product};
  assign doubled = product_flags.wrap ? {{(ACC_W-2*COEF_W-1){1'b0}}, product, 1'b0} : '0;
  assign partial_sum = base ^ single ^ doubled;
  assign partial_carry = {(base[ACC_W-2:0] & single[ACC_W-2:0]) | (base[ACC_W-2:0] & doubled[ACC_W-2:0]) | (single[ACC_W-2:0] & doubled[ACC_W-2:0]), 1'b0};

  always_ff @(posedge clk) begin
    acc_q <= partial_sum + partial_carry;
    acc_last_q <= product_flags.last;
  end

  // FOLD
  jsa_fold u_fold (
    .clk       (clk),
    .in_valid  (acc_last_q),
    .in_value  (acc_q),
    .out_valid (result_valid),
    .out_value (result)
  );

endmodule
