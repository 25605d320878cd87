// Weight generator against its mutant, as the weight SRAM and the stream in see it.
module weight_gen_check
  import jsa_pkg::*;
(
  input logic             clk,
  input logic             reset_n,
  input logic             challenge_valid,
  input logic [EXT_W-1:0] challenge_data,
  input logic [5:0]       challenge_beat,
  input logic             challenge_bank,
  input logic             weight_grant
);

  // RESETS
  // The first cycle is in reset, and a reset lasts at least 16 cycles (specification, Resets:
  // minimum time low of core_rst_n, which the internal reset keeps).
  logic       started = 1'b0;
  logic [4:0] reset_cycles = '0;                // consecutive cycles in reset, up to 16

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (reset_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 5'd16) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
    if (reset_n && reset_cycles != '0) begin
      assume (reset_cycles == 5'd16);
    end
  end

  // GOLD AND MUTANT
  typedef struct packed {
    logic             challenge_ready;
    logic             idle;
    logic             weight_write;
    logic [7:0]       weight_address;
    logic [EXT_W-1:0] weight_data;
  } outputs_t;

  outputs_t gold;
  outputs_t mutant;

  jsa_weight_gen u_gold (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .challenge_valid (challenge_valid),
    .challenge_data  (challenge_data),
    .challenge_beat  (challenge_beat),
    .challenge_bank  (challenge_bank),
    .challenge_ready (gold.challenge_ready),
    .idle            (gold.idle),
    .weight_write    (gold.weight_write),
    .weight_address  (gold.weight_address),
    .weight_data     (gold.weight_data),
    .weight_grant    (weight_grant)
  );

  jsa_weight_gen_mutant u_mutant (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .challenge_valid (challenge_valid),
    .challenge_data  (challenge_data),
    .challenge_beat  (challenge_beat),
    .challenge_bank  (challenge_bank),
    .challenge_ready (mutant.challenge_ready),
    .idle            (mutant.idle),
    .weight_write    (mutant.weight_write),
    .weight_address  (mutant.weight_address),
    .weight_data     (mutant.weight_data),
    .weight_grant    (weight_grant)
  );

  // OUTPUTS
  // weight_data only reaches the write data pins of the weight SRAM, which store it in a cycle
  // with weight_write and the grant. It is compared in every cycle of weight_write.
  always_comb begin
    assert (gold.challenge_ready == mutant.challenge_ready && gold.idle == mutant.idle
            && gold.weight_write == mutant.weight_write && gold.weight_address == mutant.weight_address
            && (!gold.weight_write || gold.weight_data == mutant.weight_data));
  end

endmodule
