// Weight generator: forms the four transition weights of each challenge pair on one base-field lane.
module jsa_weight_gen
  import jsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  challenge_valid,
  input  logic [EXT_W-1:0]      challenge_data,
  input  logic [5:0]            challenge_beat,           // even beats zr, odd beats zi
  input  logic                  challenge_bank,
  output logic                  challenge_ready,
  output logic                  idle,
  output logic                  weight_write,             // held until granted
  output logic [7:0]            weight_address,
  output logic [EXT_W-1:0]      weight_data,
  input  logic                  weight_grant
);

  function automatic logic [COEF_W-1:0] add_mod(input logic [COEF_W-1:0] x, input logic [COEF_W-1:0] y);
    logic [COEF_W:0]   sum;
    logic [COEF_W+1:0] reduced;
    sum = {1'b0, x} + {1'b0, y};
    reduced = {1'b0, sum} - {2'b0, MODULUS};
    return reduced[COEF_W+1] ? sum[COEF_W-1:0] : reduced[COEF_W-1:0];
  endfunction

  function automatic logic [COEF_W-1:0] sub_mod(input logic [COEF_W-1:0] x, input logic [COEF_W-1:0] y);
    logic [COEF_W:0] difference;
    difference = {1'b0, x} - {1'b0, y};
    return difference[COEF_W] ? (difference[COEF_W-1:0] + MODULUS) : difference[COEF_W-1:0];
  endfunction

  typedef enum logic [1:0] {
    GEN_IDLE,
    GEN_RUN,
    GEN_WRITE
  } gen_state_t;

  gen_state_t state;
  logic       take_zr;
  logic       take_pair;

  assign challenge_ready = ~challenge_beat[0] | (state == GEN_IDLE);
  assign take_zr = challenge_valid & ~challenge_beat[0];
  assign take_pair = challenge_valid & challenge_beat[0] & (state == GEN_IDLE);
  assign idle = (state == GEN_IDLE);

  // PAIR BUFFER
  logic                   zr_hold_clk;
  logic                   pair_clk;
  logic [EXT_W-1:0]       zr_hold;
  logic [3:0][COEF_W-1:0] zr;
  logic [3:0][COEF_W-1:0] zi;
  logic [4:0]             bit_index;
  logic                   bank;

  jsa_clock_gate u_zr_hold_gate (
    .clk       (clk),
    .enable    (take_zr),
    .scan_en   (scan_en),
    .gated_clk (zr_hold_clk)
  );

  always_ff @(posedge zr_hold_clk) begin
    zr_hold <= challenge_data;
  end

  jsa_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (take_pair),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    zr <= zr_hold;
    zi <= challenge_data;
    bit_index <= challenge_beat[5:1];
    bank <= challenge_bank;
  end

  // PRODUCT ISSUE
  // Sixteen products zr_i * zi_(j-i mod 4), coefficient j outer, term i inner.
  logic              issuing;
  logic [3:0]        issue_count;
  logic [1:0]        issue_coefficient;
  logic [1:0]        issue_term;
  logic [COEF_W-1:0] operand_a;
  logic [COEF_W-1:0] operand_b;

  assign issue_coefficient = issue_count[3:2];
  assign issue_term = issue_count[1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issuing <= 1'b0;
      issue_count <= '0;
    end else if (take_pair) begin
      issuing <= 1'b1;
      issue_count <= '0;
    end else if (issuing) begin
      issuing <= (issue_count != 4'd15);
      issue_count <= issue_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    operand_a <= zr[issue_term];
    operand_b <= zi[issue_coefficient - issue_term];
  end

  // Valid, wrapped term, first term and last term beside the multiplier
  logic [3:0] control [MULT_CYCLES+1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s <= MULT_CYCLES; s++) begin
        control[s] <= '0;
      end
    end else begin
      control[0] <= {issuing, issue_term > issue_coefficient, issue_term == 2'd0, issue_term == 2'd3};
      for (int s = 1; s <= MULT_CYCLES; s++) begin
        control[s] <= control[s-1];
      end
    end
  end

  logic [2*COEF_W-1:0] product;

  jsa_mult u_mult (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // ACCUMULATE
  logic [2*COEF_W+1:0] scaled;
  logic                scaled_valid;
  logic                scaled_first;
  logic                scaled_last;
  logic [ACC_W-1:0]    accumulator;
  logic                accumulator_done;

  always_ff @(posedge clk) begin
    scaled <= control[MULT_CYCLES][2] ? ({2'b0, product} + {1'b0, product, 1'b0}) : {2'b0, product};
    scaled_first <= control[MULT_CYCLES][1];
    scaled_last <= control[MULT_CYCLES][0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scaled_valid <= 1'b0;
      accumulator_done <= 1'b0;
    end else begin
      scaled_valid <= control[MULT_CYCLES][3];
      accumulator_done <= scaled_valid & scaled_last;
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      accumulator <= (scaled_first ? '0 : accumulator) + ACC_W'(scaled);
    end
  end

  logic              residue_valid;
  logic [COEF_W-1:0] residue;

  jsa_fold u_fold (
    .clk       (clk),
    .in_valid  (accumulator_done),
    .in_value  (accumulator),
    .out_valid (residue_valid),
    .out_value (residue)
  );

  // WEIGHTS
  // Coefficient j of zr * zi gives coefficient j of all four weights:
  // w11 = zr zi, w10 = zr - zr zi, w01 = zi - zr zi, w00 = 1 - zr - zi + zr zi.
  // The residues of one pair come four cycles apart, coefficient 0 first, so the operands of the
  // next coefficient are selected and 1 - zr - zi formed while its products are accumulated.
  logic [1:0]        result_count;
  logic [1:0]        write_index;
  logic [COEF_W-1:0] zr_selected;
  logic [COEF_W-1:0] zi_selected;
  logic [COEF_W-1:0] pair_sum;
  logic [COEF_W-1:0] remainder;
  logic [COEF_W-1:0] weight_00;
  logic [COEF_W-1:0] weight_01;
  logic [COEF_W-1:0] weight_10;

  // The count restarts with every pair, because the fold's valid pipeline is not reset and can
  // shift out a stale pulse just after a short reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_count <= '0;
    end else if (take_pair) begin
      result_count <= '0;
    end else if (residue_valid) begin
      result_count <= result_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    zr_selected <= zr[result_count];
    zi_selected <= zi[result_count];
    pair_sum <= add_mod(zr_selected, zi_selected);
    remainder <= sub_mod(COEF_W'(result_count == 2'd0), pair_sum);
  end

  assign weight_00 = add_mod(remainder, residue);
  assign weight_01 = sub_mod(zi_selected, residue);
  assign weight_10 = sub_mod(zr_selected, residue);

  for (genvar j = 0; j < 4; j++) begin : g_coefficient
    logic                   coefficient_clk;
    logic [3:0][COEF_W-1:0] stored;             // by weight index {a, b}

    jsa_clock_gate u_gate (
      .clk       (clk),
      .enable    (residue_valid && result_count == 2'(j)),
      .scan_en   (scan_en),
      .gated_clk (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
      stored[0] <= weight_00;
      stored[1] <= weight_01;
      stored[2] <= weight_10;
      stored[3] <= residue;
    end

    assign weight_data[COEF_W*j +: COEF_W] = stored[write_index];
  end

  // WEIGHT SRAM WRITES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= GEN_IDLE;
      write_index <= '0;
    end else begin
      case (state)
        GEN_IDLE: begin
          if (take_pair) begin
            state <= GEN_RUN;
          end
        end
        GEN_RUN: begin
          if (residue_valid && result_count == 2'd3) begin
            state <= GEN_WRITE;
            write_index <= '0;
          end
        end
        GEN_WRITE: begin
          if (weight_grant) begin
            write_index <= write_index + 1'b1;
            if (write_index == 2'd3) begin
              state <= GEN_IDLE;
            end
          end
        end
        default: begin
          state <= GEN_IDLE;
        end
      endcase
    end
  end

  assign weight_write = (state == GEN_WRITE);
  assign weight_address = {bank, bit_index, write_index};

endmodule
