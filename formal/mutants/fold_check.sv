// Fold against its mutant, both outputs in every cycle, with no input constraint.
module fold_check
  import jsa_pkg::*;
(
  input logic             clk,
  input logic             in_valid,
  input logic [ACC_W-1:0] in_value
);

  logic              gold_valid;
  logic [COEF_W-1:0] gold_value;
  logic              mutant_valid;
  logic [COEF_W-1:0] mutant_value;

  jsa_fold u_gold (
    .clk       (clk),
    .in_valid  (in_valid),
    .in_value  (in_value),
    .out_valid (gold_valid),
    .out_value (gold_value)
  );

  jsa_fold_mutant u_mutant (
    .clk       (clk),
    .in_valid  (in_valid),
    .in_value  (in_value),
    .out_valid (mutant_valid),
    .out_value (mutant_value)
  );

  always_comb begin
    assert (gold_valid == mutant_valid && gold_value == mutant_value);
  end

endmodule
