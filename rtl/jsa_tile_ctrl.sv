// Step schedule, weight banks, tile sum and result register of the walk tile.
module jsa_tile_ctrl
  import jsa_pkg::*;
#(
  localparam int STATE_BANKS = 3,
  localparam int FIELDS = STATE_BANKS * 4 * 4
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
  output logic [LANES-1:0][FIELDS-1:0]       read_select,
  output logic [LANES-1:0]                   read_one,
  output logic [LANES-1:0][FIELDS-1:0]       init_select,         // field that a continued job starts from
  input  logic [LANES-1:0][COEF_W-1:0]       init_state,
  output logic [FIELDS-1:0]                  state_write,
  output logic [3:0][COEF_W-1:0]             write_data,
  output logic [LANES-1:0][EXT_W-1:0]        b_word,
  output logic [LANES-1:0][3:0]              b_select,
  output logic [LANES-1:0]                   wrap,
  output logic [LANES-1:0]                   job_start,
  output logic [LANES-1:0]                   job_last,
  output logic [LANES-1:0]                   job_init,
  output logic [LANES-1:0][COEF_W-1:0]       init_value,
  input  logic [LANES-1:0]                   lane_valid,
  input  logic [LANES-1:0][COEF_W-1:0]       lane_result,
  output logic [EXT_W-1:0]                   res_data,
  output logic                               res_valid
);

  // SCHEDULE LENGTHS
  // A slot step is 32 units, one unit being the four products of one output coefficient of one
  // term. Lane l takes the units l * RUN_UNITS onwards, ordered by coefficient and then by term
  // position, so the split does not depend on the heights.
  localparam int SLOT_CYCLES = 4 * RUN_UNITS;
  localparam int COUNT_W = $clog2(SLOT_CYCLES);
  localparam int DRAIN_CYCLES = MULT_CYCLES + FOLD_CYCLES + 3;
  localparam int TAG_STAGES = MULT_CYCLES + FOLD_CYCLES + 3;
  localparam int FINAL_BANK_A = (2 * INDEX_BITS - 2) % STATE_BANKS;
  localparam int FINAL_BANK_B = (2 * INDEX_BITS - 1) % STATE_BANKS;

  if (STEP_CYCLES != 2 * SLOT_CYCLES || PAIR_CYCLES != 1 + INDEX_BITS * STEP_CYCLES + FINAL_CYCLES + DRAIN_CYCLES) begin : g_pair
    $fatal(1, "STEP_CYCLES or PAIR_CYCLES does not match the tile schedule");
  end
  if (FINAL_CYCLES - 1 >= 2 ** COUNT_W || DRAIN_CYCLES - 1 >= 2 ** COUNT_W) begin : g_count
    $fatal(1, "the phase counter is too narrow");
  end
  if (MULT_CYCLES + FOLD_CYCLES != 6) begin : g_latency
    $fatal(1, "the final products are timed for MULT_CYCLES + FOLD_CYCLES = 6");
  end

  function automatic int unit_first(input int lane);
    return lane * RUN_UNITS;
  endfunction

  function automatic int unit_count(input int lane);
    return (32 - lane * RUN_UNITS < RUN_UNITS) ? 32 - lane * RUN_UNITS : RUN_UNITS;
  endfunction

  function automatic int unit_end(input int lane);
    return unit_first(lane) + unit_count(lane) - 1;
  endfunction

  // Output coefficients whose state fields a lane writes.
  function automatic bit writes_coefficient(input int lane, input int coef);
    return coef >= unit_first(lane) / 8 && coef <= unit_end(lane) / 8;
  endfunction

  // Output coefficients of the tile sum that a lane's final products write.
  function automatic bit sums_coefficient(input int lane, input int coef);
    if (LANES == 3) begin
      return lane == 0 ? coef == 0 || coef == 3 : coef == lane;
    end
    return coef / (4 / LANES) == lane;
  endfunction

  // Lanes whose run ends inside a destination's group and whose last job is continued.
  function automatic bit continues(input int lane);
    return unit_end(lane) % 8 != 7;
  endfunction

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
  logic               slot_q;
  logic [4:0]         step_q;
  logic [1:0]         write_bank_q;                 // state bank written in this slot step
  logic [3:0]         mask_q [2];                   // states that took a term in the slot's last step
  logic               slot_end;
  logic [3:0]         destination_mask;

  assign slot_end = phase_q == STEPS && count_q == COUNT_W'(SLOT_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= IDLE;
      count_q <= '0;
      slot_q <= 1'b0;
      step_q <= '0;
    end else if (op_start) begin
      phase_q <= STEPS;
      count_q <= '0;
      slot_q <= 1'b0;
      step_q <= '0;
    end else begin
      count_q <= count_q + 1'b1;
      case (phase_q)
        STEPS: begin
          if (slot_end) begin
            count_q <= '0;
            slot_q <= !slot_q;
            if (slot_q && step_q == 5'(INDEX_BITS - 1)) begin
              phase_q <= FINAL;
            end else if (slot_q) begin
              step_q <= step_q + 1'b1;
            end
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
      mask_q[slot_q] <= destination_mask;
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
    next_slot = !slot_q;
    next_step = slot_q ? step_q + 1'b1 : step_q;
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
  // The eight terms (c, l, a) of a step are sorted by destination state, so the terms of one
  // destination follow each other and form one job. The order depends only on the height bits.
  logic [1:0] destination [8];
  logic [2:0] order [8];                            // term at each position
  logic [7:0] group_first;                          // by position
  logic [7:0] group_last;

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
    for (int p = 0; p < 8; p++) begin
      order[p] = '0;
    end
    group_first = '0;
    group_last = '0;
    for (int t = 0; t < 8; t++) begin
      logic [2:0] rank;
      logic [2:0] same_before;
      logic [2:0] same_after;
      destination_mask[destination[t]] = 1'b1;
      rank = '0;
      same_before = '0;
      same_after = '0;
      for (int u = 0; u < 8; u++) begin
        if (destination[u] < destination[t] || (destination[u] == destination[t] && u < t)) begin
          rank = rank + 1'b1;
        end
        if (destination[u] == destination[t] && u < t) begin
          same_before = same_before + 1'b1;
        end
        if (destination[u] == destination[t] && u > t) begin
          same_after = same_after + 1'b1;
        end
      end
      order[rank] = 3'(t);
      group_first[rank] = same_before == 3'd0;
      group_last[rank] = same_after == 3'd0;
    end
  end

  // ISSUE DECODE
  typedef struct packed {
    logic       last;
    logic       to_sum;
    logic [1:0] bank;
    logic [1:0] state;
    logic [1:0] coefficient;
  } tag_t;

  logic [1:0]                   read_bank;
  logic [LANES-1:0][FIELDS-1:0] read_select_d;
  logic [LANES-1:0]             read_one_d;
  logic [LANES-1:0][9:0]        weight_select_d;
  logic [LANES-1:0]             job_start_d;
  logic [LANES-1:0]             job_last_d;
  logic [LANES-1:0]             job_init_d;
  logic [LANES-1:0]             init_from_sum_d;
  logic [LANES-1:0][FIELDS-1:0] init_select_d;
  logic [LANES-1:0][3:0]        b_select_d;
  logic [LANES-1:0]             wrap_d;
  tag_t                         tag_d [LANES];

  assign read_bank = write_bank_q == 2'd2 ? 2'd0 : write_bank_q + 1'b1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
    localparam int FIRST = unit_first(lane);
    localparam int COUNT = unit_count(lane);
    localparam int LAST_UNIT = unit_end(lane);
    localparam logic [2:0] END_POSITION = 3'(LAST_UNIT % 8);
    localparam logic [1:0] END_COEFFICIENT = 2'(LAST_UNIT / 8);
    localparam bit CUT_AT_END = continues(lane);

    logic [1:0] product_index;
    logic [4:0] run_unit;
    logic [4:0] unit;
    logic       active;
    logic       slot;
    logic [1:0] coefficient;
    logic [2:0] position;
    logic [2:0] term;
    logic [1:0] source;
    logic       index_bit;
    logic [1:0] final_bank;
    logic       continued;

    assign product_index = count_q[1:0];
    assign run_unit = 5'(count_q[COUNT_W-1:2]);
    assign unit = 5'(FIRST) + run_unit;
    assign position = unit[2:0];
    assign term = order[position];
    assign source = term[2:1];
    assign index_bit = term[0] ^ bit_h ^ term[2];

    // The last job of a run that ends inside a destination's group is continued from the
    // residue that the next lane leaves in the state field. That lane issues its part of the
    // group at the start of its run, so the residue lands at least 20 cycles before it is read.
    assign continued = CUT_AT_END && coefficient == END_COEFFICIENT && !group_last[END_POSITION]
      && destination[term] == destination[order[END_POSITION]];

    // FINAL PRODUCTS
    // Each output coefficient accumulates slot A's and then slot B's product onto the tile sum.
    // At L = 3 lanes 1 and 2 take coefficients 1 and 2 from cycle 4, and lane 0 takes
    // coefficient 0 between two halves of coefficient 3. Slot B's indicator can land until
    // cycle 9 of this phase, and the first slot B product reads it in cycle 9.
    logic       final_active;
    logic       final_slot;
    logic [1:0] final_coefficient;
    logic       final_start;
    logic       final_last;

    always_comb begin
      if (LANES == 3) begin
        final_active = lane == 0 || (count_q >= COUNT_W'(4) && count_q < COUNT_W'(12));
        final_slot = count_q[3];
        final_coefficient = 2'(lane);
        final_start = count_q == COUNT_W'(4);
        final_last = count_q == COUNT_W'(11);
        if (lane == 0 && (count_q < COUNT_W'(4) || count_q >= COUNT_W'(12))) begin
          final_coefficient = 2'd3;
          final_start = count_q[1:0] == 2'd0;
          final_last = count_q[1:0] == 2'd3;
        end
      end else begin
        final_active = 1'b1;
        final_slot = count_q[2];
        final_coefficient = 2'(lane * (4 / LANES)) + 2'(count_q >> 3);
        final_start = count_q[2:0] == 3'd0;
        final_last = count_q[2:0] == 3'd7;
      end
    end

    always_comb begin
      if (phase_q == FINAL) begin
        active = final_active;
        slot = final_slot;
        coefficient = final_coefficient;
      end else begin
        active = {1'b0, run_unit} < 6'(COUNT);
        slot = slot_q;
        coefficient = unit[4:3];
      end
    end

    assign final_bank = slot ? 2'(FINAL_BANK_B) : 2'(FINAL_BANK_A);

    always_comb begin
      read_select_d[lane] = '0;
      read_one_d[lane] = 1'b0;
      weight_select_d[lane] = '0;
      job_start_d[lane] = 1'b0;
      job_last_d[lane] = 1'b0;
      job_init_d[lane] = 1'b0;
      init_from_sum_d[lane] = 1'b0;
      init_select_d[lane] = '0;
      tag_d[lane] = '{last: 1'b0, to_sum: 1'b0, bank: write_bank_q, state: destination[term], coefficient: coefficient};
      case (phase_q)
        STEPS: begin
          if (active) begin
            if (step_q == '0) begin
              read_one_d[lane] = source == 2'd0 && product_index == 2'd0;
            end else if (mask_q[slot][source]) begin
              read_select_d[lane][{read_bank, source, product_index}] = 1'b1;
            end
            weight_select_d[lane][{1'b0, step_q[0], term[0], index_bit}] = 1'b1;
            job_start_d[lane] = (group_first[position] || run_unit == '0) && product_index == 2'd0;
            job_last_d[lane] = (group_last[position] || run_unit == 5'(COUNT - 1)) && product_index == 2'd3;
            job_init_d[lane] = job_start_d[lane] && continued;
            init_select_d[lane][{write_bank_q, destination[term], coefficient}] = CUT_AT_END;
          end
          tag_d[lane].last = job_last_d[lane];
        end
        FINAL: begin
          if (active) begin
            if (mask_q[slot][1] && !start_height[slot][INDEX_BITS]) begin
              read_select_d[lane][{final_bank, 2'd1, product_index}] = 1'b1;
            end
            weight_select_d[lane][8 + 32'(slot)] = 1'b1;
            job_start_d[lane] = final_start;
            job_last_d[lane] = final_last;
            job_init_d[lane] = final_start;
            init_from_sum_d[lane] = 1'b1;
          end
          tag_d[lane].last = job_last_d[lane];
          tag_d[lane].to_sum = 1'b1;
        end
        default: begin
        end
      endcase
    end

    assign b_select_d[lane] = 4'b0001 << 2'(coefficient - product_index);
    assign wrap_d[lane] = product_index > coefficient;
  end

  // ISSUE REGISTERS
  logic [LANES-1:0][9:0] weight_select_q;
  logic [LANES-1:0]      init_from_sum;
  logic [LANES-1:0][1:0] init_coefficient;

  always_ff @(posedge clk) begin
    read_select <= read_select_d;
    read_one <= read_one_d;
    weight_select_q <= weight_select_d;
    b_select <= b_select_d;
    wrap <= wrap_d;
  end

  // Only a lane whose run ends inside a group continues a job from a state field, so the others
  // have no field select and always start from the tile sum.
  // The start registers load once a job, so they sit behind a gate of their own.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_init
    logic start_clk;

    jsa_clock_gate u_start_gate (
      .clk       (clk),
      .enable    (job_start_d[lane]),
      .scan_en   (scan_en),
      .gated_clk (start_clk)
    );

    if (continues(lane)) begin : g_continued
      logic [FIELDS-1:0] select_q;
      logic              from_sum_q;

      always_ff @(posedge start_clk) begin
        select_q <= init_select_d[lane];
        from_sum_q <= init_from_sum_d[lane];
      end

      assign init_select[lane] = select_q;
      assign init_from_sum[lane] = from_sum_q;
    end else begin : g_sum_only
      assign init_select[lane] = '0;
      assign init_from_sum[lane] = 1'b1;
    end

    logic [1:0] coefficient_q;

    always_ff @(posedge start_clk) begin
      coefficient_q <= tag_d[lane].coefficient;
    end

    assign init_coefficient[lane] = coefficient_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_start <= '0;
      job_last <= '0;
      job_init <= '0;
    end else begin
      job_start <= job_start_d;
      job_last <= job_last_d;
      job_init <= job_init_d;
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
    for (int lane = 0; lane < LANES; lane++) begin
      b_word[lane] = '0;
      for (int entry = 0; entry < 8; entry++) begin
        b_word[lane] |= {EXT_W{weight_select_q[lane][entry]}} & weight[entry];
      end
      for (int value_slot = 0; value_slot < 2; value_slot++) begin
        b_word[lane] |= {EXT_W{weight_select_q[lane][8+value_slot]}} & active_value[value_slot];
      end
    end
  end

  // RESULT TAGS
  // A job's destination travels beside its products and meets the residue at the fold output.
  // Writes are enabled by the tag's last flag, which has a reset, and not by the lanes' valid
  // bits. The fold has no reset, so after a short reset its valid bits can still hold power-up
  // values, and a reset in the middle of a pair must also drop the jobs that are in flight.
  // Only the last flags shift every cycle. The rest of a tag is read only beside its last flag,
  // so each stage loads it behind a gate that the last flag coming in opens, one cycle in nine.
  typedef struct packed {
    logic       to_sum;
    logic [1:0] bank;
    logic [1:0] state;
    logic [1:0] coefficient;
  } tag_payload_t;

  logic [TAG_STAGES-1:0] tag_last_q [LANES];
  tag_payload_t          tag_payload [LANES][TAG_STAGES];
  tag_t                  landing [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n) begin
        tag_last_q[lane] <= '0;
      end else begin
        tag_last_q[lane] <= {tag_last_q[lane][TAG_STAGES-2:0], tag_d[lane].last};
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tag
    for (genvar stage = 0; stage < TAG_STAGES; stage++) begin : g_stage
      logic         payload_load;
      tag_payload_t payload_in;
      logic         payload_clk;
      tag_payload_t payload_q;

      if (stage == 0) begin : g_first
        assign payload_load = tag_d[lane].last;
        assign payload_in = '{to_sum: tag_d[lane].to_sum, bank: tag_d[lane].bank, state: tag_d[lane].state,
                              coefficient: tag_d[lane].coefficient};
      end else begin : g_next
        assign payload_load = tag_last_q[lane][stage-1];
        assign payload_in = tag_payload[lane][stage-1];
      end

      jsa_clock_gate u_gate (
        .clk       (clk),
        .enable    (payload_load),
        .scan_en   (scan_en),
        .gated_clk (payload_clk)
      );

      always_ff @(posedge payload_clk) begin
        payload_q <= payload_in;
      end

      assign tag_payload[lane][stage] = payload_q;
    end

    assign landing[lane] = '{last: tag_last_q[lane][TAG_STAGES-1], to_sum: tag_payload[lane][TAG_STAGES-1].to_sum,
                             bank: tag_payload[lane][TAG_STAGES-1].bank, state: tag_payload[lane][TAG_STAGES-1].state,
                             coefficient: tag_payload[lane][TAG_STAGES-1].coefficient};
  end

  // STATE WRITES
  // Two lanes share an output coefficient only where a run boundary cuts it, and their jobs
  // land at least 20 cycles apart, so each coefficient takes one lane's residue at a time.
  always_comb begin
    state_write = '0;
    write_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int coef = 0; coef < 4; coef++) begin
        if (writes_coefficient(lane, coef) && landing[lane].last && !landing[lane].to_sum && landing[lane].coefficient == 2'(coef)) begin
          state_write[(int'(landing[lane].bank) * 4 + int'(landing[lane].state)) * 4 + coef] = 1'b1;
          write_data[coef] |= lane_result[lane];
        end
      end
    end
  end

  // TILE SUM
  logic [EXT_W-1:0] tile_sum;
  logic             sum_clear;

  assign sum_clear = !reset_n || op_read;

  for (genvar coef = 0; coef < 4; coef++) begin : g_sum
    logic              sum_write;
    logic [COEF_W-1:0] sum_data;
    logic              sum_clk;
    logic [COEF_W-1:0] sum_q;

    always_comb begin
      sum_write = 1'b0;
      sum_data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (sums_coefficient(lane, coef) && landing[lane].last && landing[lane].to_sum && landing[lane].coefficient == 2'(coef)) begin
          sum_write = 1'b1;
          sum_data |= lane_result[lane];
        end
      end
    end

    jsa_clock_gate u_gate (
      .clk       (clk),
      .enable    (sum_write || sum_clear),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_q <= sum_clear ? '0 : sum_data;
    end

    assign tile_sum[coef*COEF_W +: COEF_W] = sum_q;
  end

  // CONTINUED JOBS
  // The start value is registered from a field that no lane writes while the job is in flight.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      init_value[lane] <= init_from_sum[lane] ? tile_sum[init_coefficient[lane]*COEF_W +: COEF_W] : init_state[lane];
    end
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
  // A netlist powers up in any state, and the top passes its reset to the tile through three
  // registers that start at random, so the tile's reset can pulse low for a cycle or two before
  // the real one arrives. The checks start once the reset has been low for four cycles in a row.
  bit               checks_on = 1'b0;
  int unsigned      reset_cycles = 0;
  bit               field_written [FIELDS];       // written since its bank became the write bank
  logic [LANES-1:0] init_check_q [2];
  logic [1:0]       next_write_bank;

  assign next_write_bank = op_start ? 2'd0 : read_bank;

  always @(posedge clk) begin
    if (reset_n !== 1'b0) begin
      reset_cycles <= 0;
    end else if (reset_cycles < 4) begin
      reset_cycles <= reset_cycles + 1;
    end
    if (reset_n === 1'b0 && reset_cycles >= 3) begin
      checks_on <= 1'b1;
    end
  end

  // A netlist's random start can pulse the tile's reset for one cycle, so the pipeline of the
  // check is cleared by reset like the job flags it follows.
  always @(posedge clk) begin
    init_check_q[0] <= reset_n ? job_init & ~init_from_sum : '0;
    init_check_q[1] <= reset_n ? init_check_q[0] : '0;
    for (int field = 0; field < FIELDS; field++) begin
      if (state_write[field]) begin
        field_written[field] <= 1'b1;
      end
      if ((op_start || slot_end) && field / 16 == int'(next_write_bank)) begin
        field_written[field] <= 1'b0;
      end
    end
  end

  // The continued job's start value is registered in this cycle.
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int field = 0; field < FIELDS; field++) begin
        if (checks_on && reset_n && init_check_q[1][lane] && init_select[lane][field]) begin
          assert (field_written[field]) else $error("lane %0d continues field %0d before the next lane's residue is in it", lane, field);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (checks_on && reset_n && op_start) begin
      assert (phase_q == IDLE) else $error("OP_START less than PAIR_CYCLES after the previous START");
    end
    if (checks_on && reset_n && op_weight) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (weight_select_q[lane][{1'b0, op_slot, 2'b00} +: 4] == 4'b0000) else $error("OP_WEIGHT into weight bank %0d while lane %0d reads it", op_slot, lane);
      end
    end
    if (checks_on && reset_n && op_read) begin
      assert (phase_q == IDLE) else $error("OP_READ before the pair's products are in the tile sum");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (checks_on && reset_n && landing[lane].last) begin
        assert (lane_valid[lane]) else $error("lane %0d has no result where its job lands", lane);
      end
    end
    for (int coef = 0; coef < 4; coef++) begin
      int writers;
      writers = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        writers += int'(landing[lane].last && !landing[lane].to_sum && landing[lane].coefficient == 2'(coef));
      end
      if (checks_on && reset_n) begin
        assert (writers <= 1) else $error("%0d lanes write coefficient %0d of the state in one cycle", writers, coef);
      end
    end
  end
`endif

endmodule
