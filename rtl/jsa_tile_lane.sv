// Multiplier lane: operand registers, base-field product, accumulator and fold.
module jsa_tile_lane
  import jsa_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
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

  // JOB FLAGS
  // The flags travel beside the operands and meet the product at the accumulator.
  typedef struct packed {
    logic wrap;
    logic start;
    logic last;
    logic init;
  } job_flags_t;

  job_flags_t operand_flags_q;
  job_flags_t flags_q [MULT_CYCLES];                 // beside the multiplier stages
  job_flags_t product_flags;

  assign product_flags = flags_q[MULT_CYCLES-1];

  // STAGE FLAGS
  // The products of a job issue on consecutive cycles from job_start to job_last. A product's
  // flag follows it to the accumulator, and a job's last flag follows its sum through the fold.
  // These flops run on the free clock and are reset, so the gates below are known from the
  // first edge of a reset and open only for stages that hold a product or a job's sum.
  logic                 in_job_q;
  logic                 operand_load;
  logic [MULT_CYCLES:0] product_valid_q;              // bit 0 for the operand registers
  logic [FOLD_CYCLES:0] residue_valid_q;              // bit 0 for the accumulator

  assign operand_load = job_start || in_job_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_job_q <= 1'b0;
      product_valid_q <= '0;
      residue_valid_q <= '0;
    end else begin
      in_job_q <= operand_load && !job_last;
      product_valid_q <= {product_valid_q[MULT_CYCLES-1:0], operand_load};
      residue_valid_q <= {residue_valid_q[FOLD_CYCLES-1:0], product_valid_q[MULT_CYCLES] && product_flags.last};
    end
  end

  // CLOCK GATES
  logic operand_clk;
  logic mult_clk;
  logic acc_clk;
  logic fold_clk;

  jsa_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (operand_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  jsa_clock_gate u_mult_gate (
    .clk       (clk),
    .enable    (|product_valid_q[MULT_CYCLES-1:0]),
    .scan_en   (scan_en),
    .gated_clk (mult_clk)
  );

  jsa_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (product_valid_q[MULT_CYCLES]),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  jsa_clock_gate u_fold_gate (
    .clk       (clk),
    .enable    (|residue_valid_q[FOLD_CYCLES-1:0]),
    .scan_en   (scan_en),
    .gated_clk (fold_clk)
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

  always_ff @(posedge operand_clk) begin
    a_q <= a_coefficient;
    b_q <= b_selected;
    operand_flags_q <= '{wrap: wrap, start: job_start, last: job_last, init: job_init};
  end

  // MULTIPLIER
  // Both stages share one gate, so a stage can load a stale value while the other stage holds a
  // product. Such a value is overwritten before the next stage takes it.
  logic [2*COEF_W-1:0] product;

  always_ff @(posedge mult_clk) begin
    flags_q[0] <= operand_flags_q;
    for (int stage = 1; stage < MULT_CYCLES; stage++) begin
      flags_q[stage] <= flags_q[stage-1];
    end
  end

  jsa_mult u_mult (
    .clk     (mult_clk),
    .a       (a_q),
    .b       (b_q),
    .product (product)
  );

  // ACCUMULATOR
  // A wrapped term adds the product twice more (3 = 1 + 2), as one extra shifted row.
  logic [ACC_W-1:0]  base;
  logic [ACC_W-1:0]  single;
  logic [ACC_W-1:0]  doubled;
  logic [ACC_W-1:0]  partial_sum;
  logic [ACC_W-1:0]  partial_carry;
  logic [ACC_W-1:0]  acc_q;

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

  always_ff @(posedge acc_clk) begin
    acc_q <= partial_sum + partial_carry;
  end

  // FOLD
  // The fold stages load only for a job's sum. Its own valid chain would stall on the gated
  // clock, so the lane takes its valid from the stage flags and leaves the fold's open.
  jsa_fold u_fold (
    .clk       (fold_clk),
    .in_valid  (residue_valid_q[0]),
    .in_value  (acc_q),
    .out_valid (),
    .out_value (result)
  );

  assign result_valid = residue_valid_q[FOLD_CYCLES];

endmodule
