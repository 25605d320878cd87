module jsa_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import jsa_pkg::*;

  localparam int CASE_WORDS = 1 << 12;
  localparam int MAX_RECORDS = 16;
  localparam int WEIGHT_WORDS = 4 * INDEX_BITS;
  localparam int ERROR_LIMIT = 6;
  localparam logic [127:0] FILL_WORD = {128{1'b1}};

  // Pair-step and pair lengths for each legal lane count, as the specification tables give them.
  // The schedule below is planned from these and not from the package.
  localparam int SPEC_STEP_CYCLES = (LANES == 1) ? 256 : (LANES == 2) ? 128 : (LANES == 3) ? 88 : 0;
  localparam int SPEC_PAIR_CYCLES = (LANES == 1) ? 7210 : (LANES == 2) ? 3610 : (LANES == 3) ? 2490 : 0;

  typedef logic [EXT_W-1:0] ext_t;

  typedef struct packed {
    logic [2:0] code;
    logic slot;
    logic [1:0] index;
    logic select;
    ext_t data;
  } op_t;

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  op_code_t op_code = OP_NOP;
  logic op_slot = 1'b0;
  logic [1:0] op_index = '0;
  ext_t op_data = '0;
  logic op_select = 1'b0;
  ext_t res_data;
  logic res_valid;

  jsa_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .op_code  (op_code),
    .op_slot  (op_slot),
    .op_index (op_index),
    .op_data  (op_data),
    .op_select(op_select),
    .res_data (res_data),
    .res_valid(res_valid)
  );

  // RUN CONTROL
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  realtime clk_period = 0.943;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL [%s] at %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_period = period_ns;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The longest run takes about 25 pairs, so the watchdog allows 40 at up to 1 ns a cycle.
  initial begin
    #(40 * SPEC_PAIR_CYCLES);
    $display("BENCH FAIL [%s] watchdog at %0.3f ns, cycle %0d", test_name, $realtime, cycle);
    $finish;
  end

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic ext_t random_data();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic ext_t from_stream(input logic [127:0] word);
    return {word[126:96], word[94:64], word[62:32], word[30:0]};
  endfunction

  function automatic string coefficients(input ext_t element);
    return $sformatf("%08h %08h %08h %08h", element[123:93], element[92:62], element[61:31], element[30:0]);
  endfunction

  // CASE FILES
  logic [127:0] case_words [CASE_WORDS];
  int case_records = 0;
  int record_base [MAX_RECORDS];

  task automatic load_cases(input string path);
    int position;
    int pairs;
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = FILL_WORD;
    $readmemh(path, case_words);
    case_records = 0;
    if ($isunknown(case_words[0]) || case_words[0] == FILL_WORD || case_words[0] == 0 || case_words[0] > 128'(MAX_RECORDS)) begin
      fail($sformatf("%s: no record count in word 0", path));
      return;
    end
    case_records = int'(case_words[0]);
    position = 1;
    for (int r = 0; r < case_records; r++) begin
      record_base[r] = position;
      pairs = int'(case_words[position][7:0]);
      if ($isunknown(case_words[position]) || pairs < 1) begin
        fail($sformatf("%s: record %0d has no pair count", path, r));
        case_records = r;
        return;
      end
      position += 2 + WEIGHT_WORDS + 4 * pairs;
      if (position > CASE_WORDS || $isunknown(case_words[position-1]) || case_words[position-1] == FILL_WORD) begin
        fail($sformatf("%s: record %0d is cut short", path, r));
        case_records = r;
        return;
      end
    end
  endtask

  function automatic int record_pairs(input int record);
    return int'(case_words[record_base[record]][7:0]);
  endfunction

  function automatic ext_t record_weight(input int record, input int bit_index, input int index);
    return from_stream(case_words[record_base[record] + 1 + 4 * bit_index + index]);
  endfunction

  // Word of slot s of pair p: the OP_HEIGHTS operand, or the value with value = 1.
  function automatic logic [127:0] record_column(input int record, input int pair, input int slot, input bit value);
    return case_words[record_base[record] + 1 + WEIGHT_WORDS + 4 * pair + 2 * slot + int'(value)];
  endfunction

  function automatic ext_t record_sum(input int record);
    return from_stream(case_words[record_base[record] + 1 + WEIGHT_WORDS + 4 * record_pairs(record)]);
  endfunction

  // OP SCHEDULE
  // Cycles are counted at the tile's pin registers: an op planned for cycle c is driven at the falling edge
  // before the rising edge that loads it into the pin register, where it sits during cycle c.
  op_t plan [longint];
  ext_t expected_result [longint];
  longint reset_from = -1;
  longint reset_until = -1;
  int placement = 0;                            // 0 random, 1 window edges

  function automatic op_t make_op(input op_code_t code, input logic slot, input logic [1:0] index, input ext_t data);
    op_t op;
    op.code = code;
    op.slot = slot;
    op.index = index;
    op.select = random_word()[0];
    op.data = data;
    return op;
  endfunction

  task automatic place(input longint at, input op_t op);
    if (plan.exists(at)) fail($sformatf("bench plans two ops for cycle %0d", at));
    plan[at] = op;
  endtask

  function automatic bit run_free(input longint at);
    for (int i = 0; i < 4; i++) if (plan.exists(at + i)) return 0;
    return 1;
  endfunction

  // Start of four free cycles in first..last: random, or at the window's ends when placement is 1.
  function automatic longint pick(input longint first, input longint last, input int which);
    longint at;
    if (placement == 1) begin
      for (longint step = 0; first + step + 3 <= last; step += 4) begin
        at = (which % 2 == 0) ? first + step : last - 3 - step;
        if (run_free(at)) return at;
      end
    end else begin
      for (int i = 0; i < 64; i++) begin
        at = first + longint'(random_below(int'(last - first - 2)));
        if (run_free(at)) return at;
      end
      for (at = first; at + 3 <= last; at++) if (run_free(at)) return at;
    end
    return first;
  endfunction

  task automatic place_weights(input int record, input int bit_index, input longint at);
    for (int i = 0; i < 4; i++)
      place(at + i, make_op(OP_WEIGHT, 1'(bit_index % 2), 2'(i), record_weight(record, bit_index, i)));
  endtask

  task automatic place_operands(input int record, input int pair, input longint first, input longint last, input int which);
    longint at;
    op_t op;
    logic [127:0] heights;
    at = pick(first, last, which);
    for (int slot = 0; slot < 2; slot++) begin
      heights = record_column(record, pair, slot, 0);
      op = make_op(OP_HEIGHTS, 1'(slot), 2'(random_word()), random_data());
      op.select = 1'b1;
      op.data[60:32] = heights[60:32];
      op.data[28:0] = heights[28:0];
      place(at + 2 * slot, op);
      op = make_op(OP_VALUE, 1'(slot), 2'(random_word()), from_stream(record_column(record, pair, slot, 1)));
      op.select = 1'b1;
      place(at + 2 * slot + 1, op);
    end
  endtask

  // PLANNER
  // All planning runs in one process that callers queue on, which keeps the compiled bench small. The step
  // count is a variable so that the loop over the steps stays rolled.
  localparam int PLAN_FIRST = 0;
  localparam int PLAN_RECORD = 1;
  localparam int PLAN_READ = 2;
  localparam int PLAN_START = 3;
  localparam int PLAN_PAIR_WEIGHTS = 4;
  int step_count = INDEX_BITS;
  int plan_tickets = 0;
  int plan_served = 0;
  int plan_command = PLAN_FIRST;
  int plan_record_index = 0;
  int plan_next = -1;
  bit plan_tight = 0;
  longint plan_at = 0;
  longint plan_read = 0;
  ext_t plan_expected = '0;

  // A record's first START is at plan_at, with its bit-0 weights and first operands planned already. The
  // last pair's step-27 window carries the bit-0 weights of plan_next when there is one.
  initial begin
    longint pair_start;
    longint window;
    int pairs;
    forever begin
      wait (plan_tickets != plan_served);
      case (plan_command)
        PLAN_FIRST: begin
          place_weights(plan_record_index, 0, plan_at - 12);
          place_operands(plan_record_index, 0, plan_at - 8, plan_at - 2, 1);
        end
        PLAN_RECORD: begin
          pairs = record_pairs(plan_record_index);
          pair_start = plan_at;
          for (int p = 0; p < pairs; p++) begin
            place(pair_start, make_op(OP_START, random_word()[0], 2'(random_word()), random_data()));
            for (int k = 0; k < step_count; k++) begin
              window = pair_start + longint'(k) * SPEC_STEP_CYCLES;
              if (k < step_count - 1)
                place_weights(plan_record_index, k + 1, pick(window + 16, window + SPEC_STEP_CYCLES - 16, k));
              else if (p < pairs - 1)
                place_weights(plan_record_index, 0, pick(window + 16, window + SPEC_STEP_CYCLES - 16, k));
              else if (plan_next >= 0)
                place_weights(plan_next, 0, pick(window + 16, window + SPEC_STEP_CYCLES - 16, k));
            end
            if (p < pairs - 1) begin
              place_operands(plan_record_index, p + 1, pair_start + 1, pair_start + SPEC_PAIR_CYCLES - 2, p);
              pair_start += SPEC_PAIR_CYCLES + (plan_tight ? 0 : random_below(40));
            end
          end
          plan_read = pair_start + SPEC_PAIR_CYCLES + (plan_tight ? 0 : random_below(40));
          place(plan_read, make_op(OP_READ, random_word()[0], 2'(random_word()), random_data()));
          expected_result[plan_read + 1] = record_sum(plan_record_index);
          if (plan_next >= 0)
            place_operands(plan_next, 0, plan_read - SPEC_PAIR_CYCLES + 1, plan_read - 1 + (plan_tight ? 0 : 20), 0);
        end
        PLAN_READ: begin
          place(plan_at, make_op(OP_READ, random_word()[0], 2'(random_word()), random_data()));
          expected_result[plan_at + 1] = plan_expected;
        end
        PLAN_START: place(plan_at, make_op(OP_START, random_word()[0], 2'(random_word()), random_data()));
        default: begin
          for (int k = 0; k < step_count - 1; k++) begin
            window = plan_at + longint'(k) * SPEC_STEP_CYCLES;
            place_weights(plan_record_index, k + 1, pick(window + 16, window + SPEC_STEP_CYCLES - 16, k));
          end
        end
      endcase
      plan_served++;
    end
  end

  task automatic plan_queue(input int command, input int record, input longint at);
    plan_command = command;
    plan_record_index = record;
    plan_at = at;
    plan_tickets++;
    wait (plan_served == plan_tickets);
  endtask

  // First run of pairs after the tile is idle: bit-0 weights and first operands go before the first START.
  task automatic plan_first(input int record, input longint start);
    plan_queue(PLAN_FIRST, record, start);
  endtask

  // A run of the record's pairs from start, ended by OP_READ. With next_record, the next run's first START
  // may come right after the read, at read_cycle + 1 when tight.
  task automatic plan_run(input int record, input longint start, input int next_record, input bit tight,
                          output longint read_cycle);
    plan_next = next_record;
    plan_tight = tight;
    plan_queue(PLAN_RECORD, record, start);
    read_cycle = plan_read;
  endtask

  task automatic plan_read_op(input longint at, input ext_t expected);
    plan_expected = expected;
    plan_queue(PLAN_READ, 0, at);
  endtask

  // DRIVER AND MONITOR
  // The ports are observed at the falling edge, where every flop output is settled, and the inputs for the
  // next rising edge are driven there too.
  bit armed = 0;
  op_t next_op;

  always @(posedge clk) cycle = cycle + 1;

  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown(res_valid)) fail("res_valid unknown");
      if (expected_result.exists(cycle)) begin
        if (res_valid !== 1'b1) fail($sformatf("no res_valid in cycle %0d, one cycle after OP_READ", cycle));
        else if (res_data !== expected_result[cycle])
          fail($sformatf("res_data c3..c0 %s, expected %s", coefficients(res_data), coefficients(expected_result[cycle])));
        expected_result.delete(cycle);
      end else if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid with no OP_READ the cycle before, res_data c3..c0 %s", coefficients(res_data)));
      end
    end

    // The pin register holds rst_n = 0 during reset_from..reset_until-1, and the logic is reset an edge later.
    rst_n = !(cycle + 1 >= reset_from && cycle + 1 < reset_until);
    if (cycle > reset_from && cycle <= reset_until) armed = 1;
    if (plan.exists(cycle + 1)) begin
      next_op = plan[cycle + 1];
      plan.delete(cycle + 1);
    end else begin
      // Free cycles carry ops that must do nothing: NOP, the unused codes, and unselected operands.
      next_op = make_op(op_code_t'(3'd0), random_word()[0], 2'(random_word()), random_data());
      case (random_below(4))
        0: next_op.code = 3'd6;
        1: next_op.code = 3'd7;
        2: begin
          next_op.code = 3'(OP_HEIGHTS + random_below(2));
          next_op.select = 1'b0;
        end
        default: next_op.code = 3'(OP_NOP);
      endcase
    end
    op_code = op_code_t'(next_op.code);
    op_slot = next_op.slot;
    op_index = next_op.index;
    op_select = next_op.select;
    op_data = next_op.data;
  end

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic wait_plan_done();
    longint last;
    last = cycle;
    foreach (expected_result[c]) if (c > last) last = c;
    foreach (plan[c]) if (c > last) last = c;
    wait_cycle(last + 4);
    if (expected_result.size() != 0) fail($sformatf("%0d results never checked", expected_result.size()));
  endtask

  // Reset for length cycles at the pin register, starting at cycle at.
  task automatic plan_reset(input longint at, input int length);
    reset_from = at;
    reset_until = at + length;
  endtask

  // TESTS
  task automatic run_records(input bit tight);
    longint start;
    longint read_cycle;
    start = cycle + 40;
    plan_first(0, start);
    for (int r = 0; r < case_records; r++) begin
      plan_run(r, start, (r + 1 < case_records) ? r + 1 : -1, tight, read_cycle);
      start = read_cycle + 1 + (tight ? 0 : 20);
    end
    wait_plan_done();
  endtask

  task automatic test_workload();
    load_cases("tests/cases/tile_workload.hex");
    run_records(1);
  endtask

  task automatic test_windows();
    placement = 1;
    load_cases("tests/cases/tile_workload.hex");
    run_records(1);
  endtask

  // Each record runs with its read exactly SPEC_PAIR_CYCLES after the last START, then again with gaps.
  task automatic test_pairs();
    longint read_cycle;
    longint start;
    load_cases("tests/cases/tile_pairs.hex");
    for (int r = 0; r < 2 * case_records; r++) begin
      start = cycle + 40 + random_below(20);
      plan_first(r / 2, start);
      plan_run(r / 2, start, -1, r % 2 == 0, read_cycle);
      wait_plan_done();
    end
  endtask

  // OP_READ returns the tile sum and clears it: a read while idle gives 0, and so does a second read.
  task automatic test_read();
    longint read_cycle;
    longint start;
    load_cases("tests/cases/tile_pairs.hex");
    plan_read_op(cycle + 10, '0);
    wait_plan_done();

    start = cycle + 40;
    plan_first(0, start);
    plan_run(0, start, -1, 1, read_cycle);
    plan_read_op(read_cycle + 1, '0);
    plan_read_op(read_cycle + 9, '0);
    wait_plan_done();

    start = cycle + 40;
    plan_first(0, start);
    plan_run(0, start, -1, 0, read_cycle);
    wait_plan_done();
    start = cycle + 40;
    plan_first(5, start);
    plan_run(5, start, -1, 1, read_cycle);
    wait_plan_done();
  endtask

  // A reset in mid-pair leaves the tile idle with a zero sum; then a run of pairs gives its exact sum.
  // Three resets fall at random, then one just after START, one in step 27 of slot B and one in the
  // drain after the final products.
  task automatic test_reset();
    longint read_cycle;
    longint start;
    longint at [6];
    load_cases("tests/cases/tile_pairs.hex");
    for (int i = 0; i < 6; i++) begin
      start = cycle + 40;
      at[0] = start + 1 + random_below(SPEC_PAIR_CYCLES - 10);
      at[1] = start + 1 + random_below(SPEC_PAIR_CYCLES - 10);
      at[2] = start + 1 + random_below(SPEC_PAIR_CYCLES - 10);
      at[3] = start + 1;
      at[4] = start + (INDEX_BITS - 1) * SPEC_STEP_CYCLES + SPEC_STEP_CYCLES / 2 + random_below(SPEC_STEP_CYCLES / 2);
      at[5] = start + SPEC_PAIR_CYCLES - 1 - random_below(8);
      plan_first(i, start);
      plan_queue(PLAN_PAIR_WEIGHTS, i, start);
      plan_queue(PLAN_START, i, start);
      plan_reset(at[i], 1 + random_below(6));
      wait_cycle(reset_until + 2);
      plan.delete();

      plan_read_op(cycle + 10, '0);
      wait_plan_done();
      start = cycle + 40;
      plan_first((3 + i) % case_records, start);
      plan_run((3 + i) % case_records, start, -1, 1, read_cycle);
      wait_plan_done();
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    plan_reset(0, 6);
    wait_cycle(12);
    $display("BENCH [%s] seed %0d, clk period %0.3f ns, %0d lanes, pair-step %0d cycles, pair %0d cycles",
             test_name, seed, clk_period, LANES, SPEC_STEP_CYCLES, SPEC_PAIR_CYCLES);
    if (SPEC_PAIR_CYCLES == 0) fail($sformatf("LANES = %0d is not a legal lane count", LANES));
    if (STEP_CYCLES != SPEC_STEP_CYCLES || PAIR_CYCLES != SPEC_PAIR_CYCLES)
      fail($sformatf("the package gives STEP_CYCLES %0d and PAIR_CYCLES %0d, the specification %0d and %0d",
                     STEP_CYCLES, PAIR_CYCLES, SPEC_STEP_CYCLES, SPEC_PAIR_CYCLES));

    case (test_name)
      "workload": test_workload();
      "windows": test_windows();
      "pairs": test_pairs();
      "read": test_read();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycle(cycle + 20);
    if (!armed) fail("the tile was never reset");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  end

endmodule
