// East strip reduction: the sixteen tile results registered and summed by a pipelined adder tree.
module jsa_reduce
  import jsa_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,             // east strip copy of the core reset
  input  logic                        scan_en,
  input  logic [TILES-1:0][EXT_W-1:0] tile_data,
  input  logic [TILES-1:0]            tile_valid,
  output logic                        sum_valid,
  output logic [EXT_W-1:0]            sum_data
);

  localparam int GROUPS = TILES / 4;
  localparam int GROUP_W = COEF_W + 2;
  localparam int TOTAL_W = COEF_W + $clog2(TILES);
  localparam int STAGES = 4;                    // select, group, total, fold

  // TILE RESULTS
  // Tiles run in lock step, so their result pulses coincide and the pulse of one tile beside the
  // strip stands for all sixteen. An OR of every pulse would gather wires from across the array.
  localparam int LEAD_TILE = TILE_COLUMNS * (TILE_ROWS / 2) - 1;   // last column, just south of the middle

  logic                        result_valid;
  logic                        capture_clk;
  logic [TILES-1:0][EXT_W-1:0] captured;

  assign result_valid = tile_valid[LEAD_TILE];

  jsa_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= tile_data;
  end

  // COEFFICIENT SEQUENCE
  // A sum is needed once a round, so the tree takes one coefficient a cycle, 0 to 3.
  logic       selecting;
  logic [1:0] coefficient;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      selecting <= 1'b0;
      coefficient <= '0;
    end else if (result_valid) begin
      selecting <= 1'b1;
      coefficient <= '0;
    end else if (selecting) begin
      selecting <= (coefficient != 2'd3);
      coefficient <= coefficient + 1'b1;
    end
  end

  // Valid and coefficient index of each stage
  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0][1:0] stage_coefficient;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], selecting};
    end
  end

  always_ff @(posedge clk) begin
    stage_coefficient <= {stage_coefficient[STAGES-2:0], coefficient};
  end

  // ADDER TREE
  // Four-input adders, 16 to 4 to 1, without reduction: each level widens the sum by two bits,
  // so the tree needs no comparison with p until its root.
  logic [TILES-1:0][COEF_W-1:0]  lane;
  logic [GROUPS-1:0][GROUP_W-1:0] group_sum;
  logic [TOTAL_W-1:0]             total;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      lane[t] <= captured[t][COEF_W*coefficient +: COEF_W];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] <= GROUP_W'(lane[4*g]) + GROUP_W'(lane[4*g+1]) + GROUP_W'(lane[4*g+2]) + GROUP_W'(lane[4*g+3]);
    end
  end

  always_ff @(posedge clk) begin
    total <= TOTAL_W'(group_sum[0]) + TOTAL_W'(group_sum[1]) + TOTAL_W'(group_sum[2]) + TOTAL_W'(group_sum[3]);
  end

  // REDUCTION MOD P
  // The bits above bit 30 are folded back with 2^31 = 2^24 - 1 (mod p). The folded value is below
  // 2^31 + 2^28, under 2p, so one conditional subtraction of p leaves the canonical residue.
  logic [COEF_W:0]   folded;
  logic [COEF_W-1:0] residue;

  always_ff @(posedge clk) begin
    folded <= {1'b0, total[COEF_W-1:0]} +
              ((COEF_W+1)'(total[TOTAL_W-1:COEF_W]) << 24) -
              (COEF_W+1)'(total[TOTAL_W-1:COEF_W]);
  end

  assign residue = (folded >= {1'b0, MODULUS}) ? COEF_W'(folded - {1'b0, MODULUS}) : folded[COEF_W-1:0];

  // Plain enables, since the index and the residue change on the same edge as a gate's enable.
  for (genvar j = 0; j < 4; j++) begin : g_result
    always_ff @(posedge clk) begin
      if (stage_valid[STAGES-1] && stage_coefficient[STAGES-1] == 2'(j)) begin
        sum_data[COEF_W*j +: COEF_W] <= residue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= stage_valid[STAGES-1] & (stage_coefficient[STAGES-1] == 2'd3);
    end
  end

endmodule
