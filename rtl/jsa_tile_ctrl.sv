// Step schedule, weight banks, tile sum and result register of the walk tile.
module jsa_tile_ctrl
  import jsa_pkg::*;
#(
  localparam int STATE_BANKS = 3,
  localparam int FIELDS = STATE_BANKS * 4 * 4,
  localparam int LANE_COEFS = 4 / LANES,
  localparam int COEF_SELECT_W = (LANE_COEFS > 1) ? $clog2(LANE_COEFS) : 1
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
  input  op_code_t                           op_code,
  input  logic                               op_slot,
  input  logic [1:0]                         op_index,
  input  logic [EXT_W-1:0]                   op_data,
  input  logic                               op_select,
  output logic [1:0]                         shadow_height_write,
  output logic [1:0]                         shadow_value_write,
  output logic                               pair_start,
  input  logic [HEIGHT_W-1:0]                first_start_height,  // slot A of the shadow pair
  input  logic [HEIGHT_W-1:0]                first_end_height,
  input  logic [1:0][HEIGHT_W-1:0]           start_height,
  input  logic [1:0][HEIGHT_W-1:0]           end_height,
  input  logic [1:0][EXT_W-1:0]              active_value,
  output logic [FIELDS-1:0]                  read_select,
  output logic                               read_one,
  output logic [FIELDS-1:0]                  state_write,
  output logic [EXT_W-1:0]                   b_word,
  output logic [LANES-1:0][3:0]              b_select,
  output logic [LANES-1:0]                   wrap,
  output logic                               job_start,
  output logic                               job_last,
  output logic                               sum_init,
  output logic [COEF_SELECT_W-1:0]           coefficient,
  output logic [EXT_W-1:0]                   tile_sum,
  input  logic [LANES-1:0]                   lane_valid,
  input  logic [LANES-1:0][COEF_W-1:0]       lane_result,
  output logic [EXT_W-1:0]                   res_data,
  output logic                               res_valid
);

  // SCHEDULE LENGTHS
  // The final products follow step 27 at once, with no gap. Slot B's indicator, state (0,1), has
  // its last product issued at least eight cycles before the end of step 27, because states (1,0)
  // and (1,1) take two terms or more in every step and are issued after it. The four slot A
  // products go first, so slot B's indicator is read 14 cycles after that last product, and its
  // residue lands MULT_CYCLES + FOLD_CYCLES + 4 cycles after issue.
  localparam int SLOT_BITS = 5 + COEF_SELECT_W;                 // counter bits of one slot step
  localparam int COUNT_W = SLOT_BITS + 1;
  localparam int FINAL_CYCLES = 8 * LANE_COEFS;
  localparam int DRAIN_CYCLES = MULT_CYCLES + FOLD_CYCLES + 3;
  localparam int TAG_STAGES = MULT_CYCLES + FOLD_CYCLES + 3;
  localparam int FINAL_BANK_A = (2 * INDEX_BITS - 2) % STATE_BANKS;
  localparam int FINAL_BANK_B = (2 * INDEX_BITS - 1) % STATE_BANKS;

  // A lane count other than 1 or 2 is refused by jsa_tile.
  if (LANES == 1 || LANES == 2) begin : g_schedule_check
    if (PAIR_CYCLES != 1 + INDEX_BITS * STEP_CYCLES + FINAL_CYCLES + DRAIN_CYCLES) begin : g_pair
      $fatal(1, "PAIR_CYCLES does not match the tile schedule");
    end
    if (MULT_CYCLES + FOLD_CYCLES > 10) begin : g_latency
      $fatal(1, "the final products need MULT_CYCLES + FOLD_CYCLES <= 10");
    end
  end

  // OPERATION DECODE
  logic op_weight;
  logic op_heights;
  logic op_value;
  logic op_start;
  logic op_read;

  assign op_weight = op_code == OP_WEIGHT;
  assign op_heights = op_code == OP_HEIGHTS && op_select;
  assign op_value = op_code == OP_VALUE && op_select;
  assign op_start = op_code == OP_START;
  assign op_read = op_code == OP_READ;

  assign shadow_height_write = {op_heights && op_slot, op_heights && !op_slot};
  assign shadow_value_write = {op_value && op_slot, op_value && !op_slot};
  assign pair_start = op_start;

  // SEQUENCER
  typedef enum logic [1:0] {
    IDLE,
    STEPS,
    FINAL,
    DRAIN
  } phase_t;

  phase_t             phase_q;
  logic [COUNT_W-1:0] count_q;
  logic [4:0]         step_q;
  logic [1:0]         write_bank_q;                 // state bank written in this slot step
  logic [3:0]         mask_q [2];                   // states that took a term in the slot's last step
  logic               slot_end;
  logic [3:0]         destination_mask;

  assign slot_end = phase_q == STEPS && &count_q[SLOT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= IDLE;
      count_q <= '0;
      step_q <= '0;
    end else if (op_start) begin
      phase_q <= STEPS;
      count_q <= '0;
      step_q <= '0;
    end else begin
      count_q <= count_q + 1'b1;
      case (phase_q)
        STEPS: begin
          if (&count_q && step_q == 5'(INDEX_BITS - 1)) begin
            phase_q <= FINAL;
          end else if (&count_q) begin
            step_q <= step_q + 1'b1;
          end
        end
        FINAL: begin
          if (count_q == COUNT_W'(FINAL_CYCLES - 1)) begin
            phase_q <= DRAIN;
            count_q <= '0;
          end
        end
        DRAIN: begin
          if (count_q == COUNT_W'(DRAIN_CYCLES - 1)) begin
            phase_q <= IDLE;
          end
        end
        default: begin
          count_q <= '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || op_start) begin
      write_bank_q <= '0;
    end else if (slot_end) begin
      write_bank_q <= write_bank_q == 2'd2 ? 2'd0 : write_bank_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      mask_q[count_q[SLOT_BITS]] <= destination_mask;
    end
  end

  // COUNTER FIELDS
  // A slot step issues product i of term position p for coefficient c of the lane at count
  // {slot, c, p, i}. The final products run at count {c, slot, i}.
  logic [1:0]               product_index;
  logic [2:0]               position;
  logic [COEF_SELECT_W-1:0] lane_coef;
  logic                     slot;

  always_comb begin
    product_index = count_q[1:0];
    position = count_q[4:2];
    if (phase_q == FINAL) begin
      slot = count_q[2];
      lane_coef = count_q[3 +: COEF_SELECT_W];
    end else begin
      slot = count_q[SLOT_BITS];
      lane_coef = count_q[5 +: COEF_SELECT_W];
    end
  end

  // HEIGHT BITS OF THE SLOT STEP
  // The bits of the next slot step are registered at the end of the one before (at START from
  // the shadow pair), so the term order below starts from flops. In step 27 the terms of state
  // (0,0) go to (0,1) when bit 28 of e is set, so that state (0,1) ends as the indicator.
  logic                next_slot;
  logic [4:0]          next_step;
  logic [HEIGHT_W-1:0] next_h;
  logic [HEIGHT_W-1:0] next_e;
  logic [31:0]         next_bits_h;                // padded so that every step count indexes a bit
  logic [31:0]         next_bits_e;
  logic                bit_h;
  logic                bit_e;
  logic                merge;

  always_comb begin
    next_slot = !count_q[SLOT_BITS];
    next_step = count_q[SLOT_BITS] ? step_q + 1'b1 : step_q;
    next_h = start_height[next_slot];
    next_e = end_height[next_slot];
    if (op_start) begin
      next_slot = 1'b0;
      next_step = '0;
      next_h = first_start_height;
      next_e = first_end_height;
    end
  end

  assign next_bits_h = {{(32-HEIGHT_W){1'b0}}, next_h};
  assign next_bits_e = {{(32-HEIGHT_W){1'b0}}, next_e};

  always_ff @(posedge clk) begin
    if (op_start || slot_end) begin
      bit_h <= next_bits_h[next_step];
      bit_e <= next_bits_e[next_step];
      merge <= next_step == 5'(INDEX_BITS - 1) && next_e[INDEX_BITS];
    end
  end

  // TERM ORDER
  // The eight terms (c, l, a) of a step are issued sorted by destination state, so the terms of
  // one destination follow each other and form one job. The order depends only on the height bits.
  logic [1:0]          destination [8];
  logic [2:0]          term;
  logic                group_first;
  logic                group_last;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      logic carry;
      logic below;
      logic row;
      logic index;
      carry = t[2];
      below = t[1];
      row = t[0];
      index = row ^ bit_h ^ carry;
      destination[t][1] = (row & bit_h) | (row & carry) | (bit_h & carry);
      destination[t][0] = (~index & bit_e) | (~(index ^ bit_e) & below);
      if (merge && destination[t] == 2'd0) begin
        destination[t] = 2'd1;
      end
    end
  end

  always_comb begin
    destination_mask = '0;
    term = '0;
    group_first = 1'b0;
    group_last = 1'b0;
    for (int t = 0; t < 8; t++) begin
      logic [2:0] lower;
      logic [2:0] same_before;
      logic [2:0] same_after;
      destination_mask[destination[t]] = 1'b1;
      lower = '0;
      same_before = '0;
      same_after = '0;
      for (int u = 0; u < 8; u++) begin
        if (destination[u] < destination[t]) begin
          lower = lower + 1'b1;
        end
        if (destination[u] == destination[t] && u < t) begin
          same_before = same_before + 1'b1;
        end
        if (destination[u] == destination[t] && u > t) begin
          same_after = same_after + 1'b1;
        end
      end
      if (lower + same_before == position) begin
        term = 3'(t);
        group_first = same_before == 3'd0;
        group_last = same_after == 3'd0;
      end
    end
  end

  // ISSUE DECODE
  typedef struct packed {
    logic                     last;
    logic                     to_sum;
    logic [1:0]               bank;
    logic [1:0]               state;
    logic [COEF_SELECT_W-1:0] coefficient;
  } tag_t;

  logic [1:0]               source;
  logic                     index_bit;
  logic [1:0]               read_bank;
  logic [1:0]               final_bank;
  logic [FIELDS-1:0]        read_select_d;
  logic                     read_one_d;
  logic [9:0]               weight_select_d;
  logic                     job_start_d;
  logic                     job_last_d;
  logic [LANES-1:0][3:0]    b_select_d;
  logic [LANES-1:0]         wrap_d;
  tag_t                     tag_d;

  assign source = term[2:1];
  assign index_bit = term[0] ^ bit_h ^ term[2];
  assign read_bank = write_bank_q == 2'd2 ? 2'd0 : write_bank_q + 1'b1;
  assign final_bank = slot ? 2'(FINAL_BANK_B) : 2'(FINAL_BANK_A);

  always_comb begin
    read_select_d = '0;
    read_one_d = 1'b0;
    weight_select_d = '0;
    job_start_d = 1'b0;
    job_last_d = 1'b0;
    tag_d = '{last: 1'b0, to_sum: 1'b0, bank: write_bank_q, state: destination[term], coefficient: lane_coef};
    case (phase_q)
      STEPS: begin
        if (step_q == '0) begin
          read_one_d = source == 2'd0 && product_index == 2'd0;
        end else if (mask_q[slot][source]) begin
          read_select_d[{read_bank, source, product_index}] = 1'b1;
        end
        weight_select_d[{1'b0, step_q[0], term[0], index_bit}] = 1'b1;
        job_start_d = group_first && product_index == 2'd0;
        job_last_d = group_last && product_index == 2'd3;
        tag_d.last = job_last_d;
      end
      FINAL: begin
        if (mask_q[slot][1] && !start_height[slot][INDEX_BITS]) begin
          read_select_d[{final_bank, 2'd1, product_index}] = 1'b1;
        end
        weight_select_d[8 + 32'(slot)] = 1'b1;
        job_start_d = !slot && product_index == 2'd0;
        job_last_d = slot && product_index == 2'd3;
        tag_d.last = job_last_d;
        tag_d.to_sum = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] coef;
      coef = 3'(lane * LANE_COEFS) + 3'(lane_coef);
      b_select_d[lane] = 4'b0001 << 2'(coef[1:0] - product_index);
      wrap_d[lane] = {1'b0, product_index} > coef;
    end
  end

  // ISSUE REGISTERS
  logic [9:0] weight_select_q;

  always_ff @(posedge clk) begin
    read_select <= read_select_d;
    read_one <= read_one_d;
    weight_select_q <= weight_select_d;
    b_select <= b_select_d;
    wrap <= wrap_d;
    sum_init <= phase_q == FINAL;
    coefficient <= lane_coef;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_start <= 1'b0;
      job_last <= 1'b0;
    end else begin
      job_start <= job_start_d;
      job_last <= job_last_d;
    end
  end

  // WEIGHT BANKS
  logic [EXT_W-1:0] weight [8];

  for (genvar entry = 0; entry < 8; entry++) begin : g_weight
    logic             weight_clk;
    logic [EXT_W-1:0] weight_q;

    jsa_clock_gate u_gate (
      .clk       (clk),
      .enable    (op_weight && {op_slot, op_index} == 3'(entry)),
      .scan_en   (scan_en),
      .gated_clk (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight_q <= op_data;
    end

    assign weight[entry] = weight_q;
  end

  always_comb begin
    b_word = '0;
    for (int entry = 0; entry < 8; entry++) begin
      b_word |= {EXT_W{weight_select_q[entry]}} & weight[entry];
    end
    for (int value_slot = 0; value_slot < 2; value_slot++) begin
      b_word |= {EXT_W{weight_select_q[8+value_slot]}} & active_value[value_slot];
    end
  end

  // RESULT TAGS
  // A job's destination travels beside its products and meets the residue at the fold output.
  // Writes are enabled by the tag's last flag, which has a reset, and not by the lanes' valid
  // bits. The fold has no reset, so after a short reset its valid bits can still hold power-up
  // values, and a reset in the middle of a pair must also drop the jobs that are in flight.
  tag_t tag_q [TAG_STAGES];
  tag_t landing;

  always_ff @(posedge clk) begin
    tag_q[0] <= tag_d;
    for (int stage = 1; stage < TAG_STAGES; stage++) begin
      tag_q[stage] <= tag_q[stage-1];
    end
    if (!reset_n) begin
      for (int stage = 0; stage < TAG_STAGES; stage++) begin
        tag_q[stage].last <= 1'b0;
      end
    end
  end

  assign landing = tag_q[TAG_STAGES-1];

  always_comb begin
    for (int bank = 0; bank < STATE_BANKS; bank++) begin
      for (int state = 0; state < 4; state++) begin
        for (int coef = 0; coef < 4; coef++) begin
          state_write[(bank * 4 + state) * 4 + coef] = landing.last && !landing.to_sum
            && landing.bank == 2'(bank) && landing.state == 2'(state) && landing.coefficient == COEF_SELECT_W'(coef % LANE_COEFS);
        end
      end
    end
  end

  // TILE SUM
  logic sum_clear;

  assign sum_clear = !reset_n || op_read;

  for (genvar coef = 0; coef < 4; coef++) begin : g_sum
    logic              sum_write;
    logic              sum_clk;
    logic [COEF_W-1:0] sum_q;

    assign sum_write = landing.last && landing.to_sum && landing.coefficient == COEF_SELECT_W'(coef % LANE_COEFS);

    jsa_clock_gate u_gate (
      .clk       (clk),
      .enable    (sum_write || sum_clear),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_q <= sum_clear ? '0 : lane_result[coef / LANE_COEFS];
    end

    assign tile_sum[coef*COEF_W +: COEF_W] = sum_q;
  end

  // RESULT REGISTER
  logic result_clk;

  jsa_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (op_read),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= tile_sum;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= op_read;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // A netlist powers up in any state, and the top passes its reset to the tile a few cycles
  // later, so the checks start at the tile's first reset.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on && reset_n && op_start) begin
      assert (phase_q == IDLE) else $error("OP_START less than PAIR_CYCLES after the previous START");
    end
    if (checks_on && reset_n && op_weight) begin
      assert (weight_select_q[{1'b0, op_slot, 2'b00} +: 4] == 4'b0000) else $error("OP_WEIGHT into weight bank %0d while the lanes read it", op_slot);
    end
    if (checks_on && reset_n && op_read) begin
      assert (phase_q == IDLE) else $error("OP_READ before the pair's products are in the tile sum");
    end
    if (checks_on && reset_n && landing.last) begin
      assert (&lane_valid) else $error("a lane result is missing where a job lands");
    end
  end
`endif

endmodule
