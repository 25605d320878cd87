module jsa_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import jsa_pkg::*;

  // PORT TIMING
  // Edges are counted from the first edge after a reset pin changes, and pins change away from edges here.
  // The logic enters reset at edge 3 and its handshake flags fall just after it, so a handshake can still
  // complete at edge 3 and the flags are first seen low at edge 4. The domain runs again from edge 5.
  localparam int CLOSED_FROM_EDGE = 4;          // flags seen low from this edge after the pin falls
  localparam int FIRST_RUN_EDGE = 5;            // and through this edge after it rises
  localparam int CROSSING_CLOSED_EDGE = 4;      // no core-side reg_ack from this cfg_clk edge after core_rst_n falls
  localparam int ID_ACK_EDGES = 3;              // cfg_clk edges from raising reg_req to sampling reg_ack on ID
  localparam int ACK_LIMIT_EDGES = 33;          // 32 cycles from the sampling edge, outside resets
  localparam int ACK_TIMEOUT_EDGES = 4000;
  localparam int ERROR_LIMIT = 6;

  // CASE FILES
  localparam int CASE_WORDS = 1 << 16;
  localparam int MAX_RECORDS = 64;
  localparam logic [127:0] FILL_WORD = {128{1'b1}};

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = {ID_CODE, 8'(TILES), 8'(LANES)};
  localparam int STATUS_BUSY = 0;

  // Pair length for each legal lane count, as the specification tables give it. Periods and bounds
  // below are taken from it and not from the package.
  localparam int SPEC_PAIR_CYCLES = (LANES == 1) ? 7210 : (LANES == 2) ? 3610 : (LANES == 3) ? 2490 : 0;

  localparam logic [63:0] WIDE_MODULUS = 64'(MODULUS);
  localparam logic [28:0] FULL_HEIGHT = 29'h1000_0000;

  typedef logic [EXT_W-1:0] ext_t;

  // Loop bounds of the reference walk are variables so that the compiled bench keeps the loops rolled.
  int walk_bits = INDEX_BITS;
  int walk_states = 4;

  localparam ext_t EXT_ONE = ext_t'(1);

  // DUT
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  jsa dut (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN CONTROL
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint clk_cycle = 0;
  realtime deadline = 0.0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL [%s] at %0.3f ns, clk cycle %0d: %s", test_name, $realtime, clk_cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic set_budget(input realtime budget_ns);
    deadline = $realtime + budget_ns;
  endtask

  initial begin
    forever begin
      #1000;
      if (deadline > 0.0 && $realtime > deadline) begin
        $display("BENCH FAIL [%s] watchdog at %0.3f ns, clk cycle %0d", test_name, $realtime, clk_cycle);
        $finish;
      end
    end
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

  function automatic ext_t random_element();
    ext_t element;
    for (int j = 0; j < 4; j++) element[COEF_W*j +: COEF_W] = COEF_W'(random_word() % 32'(MODULUS));
    return element;
  endfunction

  // CLOCKS
  realtime clk_period = 0.943;
  realtime cfg_period = 4.0;
  realtime clk_toggle_time = 0.0;
  realtime cfg_toggle_time = 0.0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_period = period_ns;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
      clk_toggle_time = $realtime;
    end
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.137 + 0.211 * (phase_seed % 9));
    forever begin
      cfg_clk = ~cfg_clk;
      cfg_toggle_time = $realtime;
      #(cfg_period / 2.0);
    end
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // HANDSHAKE EDGES
  // A handshake output may change only at a rising edge of its own clock, never when a reset pin
  // changes between edges, since a neighbour that is not reset samples it.
  realtime clk_rise_time = -1.0;
  realtime cfg_rise_time = -1.0;

  always @(posedge clk) clk_rise_time = $realtime;
  always @(posedge cfg_clk) cfg_rise_time = $realtime;

  longint cfg_edge_count = 0;

  always @(posedge cfg_clk) cfg_edge_count <= cfg_edge_count + 1;

  always @(s_axis_tready or m_axis_tvalid) begin
    if ($realtime > 0.0 && $realtime != clk_rise_time) fail("s_axis_tready or m_axis_tvalid changed between clk edges");
  end

  always @(reg_ack) begin
    if ($realtime > 0.0 && $realtime != cfg_rise_time) fail("reg_ack changed between cfg_clk edges");
  end

  function automatic bit clear_of_edges();
    realtime now;
    now = $realtime;
    return (now - clk_toggle_time >= 0.06) && (clk_toggle_time + clk_period / 2.0 - now >= 0.06) &&
           (now - cfg_toggle_time >= 0.06) && (cfg_toggle_time + cfg_period / 2.0 - now >= 0.06);
  endfunction

  task automatic step_clear_of_edges();
    while (!clear_of_edges()) #0.02;
  endtask

  function automatic realtime core_reset_minimum();
    return (16.0 * clk_period > 3.0 * cfg_period) ? 16.0 * clk_period : 3.0 * cfg_period;
  endfunction

  function automatic realtime cfg_reset_minimum();
    return (16.0 * clk_period > 4.0 * cfg_period) ? 16.0 * clk_period : 4.0 * cfg_period;
  endfunction

  // REFERENCE ARITHMETIC
  function automatic logic [30:0] base_mul(input logic [30:0] a, input logic [30:0] b);
    logic [63:0] product;
    product = 64'(a) * 64'(b);
    return 31'(product % WIDE_MODULUS);
  endfunction

  function automatic logic [30:0] base_add(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] sum;
    sum = 32'(a) + 32'(b);
    if (sum >= 32'(MODULUS)) sum = sum - 32'(MODULUS);
    return sum[30:0];
  endfunction

  function automatic logic [30:0] base_sub(input logic [30:0] a, input logic [30:0] b);
    return base_add(a, (b == 0) ? 31'd0 : MODULUS - b);
  endfunction

  function automatic ext_t ext_add(input ext_t a, input ext_t b);
    ext_t c;
    for (int j = 0; j < 4; j++) c[COEF_W*j +: COEF_W] = base_add(a[COEF_W*j +: COEF_W], b[COEF_W*j +: COEF_W]);
    return c;
  endfunction

  function automatic ext_t ext_sub(input ext_t a, input ext_t b);
    ext_t c;
    for (int j = 0; j < 4; j++) c[COEF_W*j +: COEF_W] = base_sub(a[COEF_W*j +: COEF_W], b[COEF_W*j +: COEF_W]);
    return c;
  endfunction

  function automatic ext_t ext_mul(input ext_t a, input ext_t b);
    ext_t c;
    logic [30:0] total;
    logic [30:0] term;
    for (int j = 0; j < 4; j++) begin
      total = '0;
      for (int i = 0; i < 4; i++) begin
        if (i <= j) term = base_mul(a[COEF_W*i +: COEF_W], b[COEF_W*(j-i) +: COEF_W]);
        else term = base_mul(31'd3, base_mul(a[COEF_W*i +: COEF_W], b[COEF_W*(j+4-i) +: COEF_W]));
        total = base_add(total, term);
      end
      c[COEF_W*j +: COEF_W] = total;
    end
    return c;
  endfunction

  function automatic ext_t from_stream(input logic [127:0] word);
    return {word[126:96], word[94:64], word[62:32], word[30:0]};
  endfunction

  function automatic logic [127:0] to_stream(input ext_t element);
    return {1'b0, element[123:93], 1'b0, element[92:62], 1'b0, element[61:31], 1'b0, element[30:0]};
  endfunction

  function automatic bit stream_canonical(input logic [127:0] word);
    for (int j = 0; j < 4; j++) if (word[32*j +: 32] >= 32'(MODULUS)) return 0;
    return 1;
  endfunction

  // CURRENT ROUND
  int round_columns = 1;
  logic [31:0] round_id = '0;
  logic [28:0] round_heights [MAX_COLUMNS];
  logic [127:0] round_challenge [CHALLENGE_BEATS];
  logic [127:0] round_values [MAX_COLUMNS];
  logic [127:0] round_sum = '0;
  ext_t weight_table [INDEX_BITS][4];

  task automatic make_weights();
    ext_t zr;
    ext_t zi;
    ext_t both;
    for (int k = 0; k < walk_bits; k++) begin
      zr = from_stream(round_challenge[2*k]);
      zi = from_stream(round_challenge[2*k+1]);
      both = ext_mul(zr, zi);
      weight_table[k][3] = both;
      weight_table[k][2] = ext_sub(zr, both);
      weight_table[k][1] = ext_sub(zi, both);
      weight_table[k][0] = ext_add(ext_sub(ext_sub(EXT_ONE, zr), zi), both);
    end
  endtask

  function automatic ext_t column_product(input logic [28:0] h, input logic [28:0] e, input ext_t v);
    ext_t state [4];
    ext_t next [4];
    ext_t indicator;
    int a;
    int b;
    int c;
    int l;
    int carry;
    int below;
    state[0] = EXT_ONE;
    for (int s = 1; s < 4; s++) state[s] = '0;
    for (int k = 0; k < walk_bits; k++) begin
      for (int s = 0; s < 4; s++) next[s] = '0;
      for (int source = 0; source < 2 * walk_states; source++) begin
        c = source >> 2;
        l = (source >> 1) & 1;
        a = source & 1;
        b = a ^ int'(h[k]) ^ c;
            carry = (a & int'(h[k])) | (a & c) | (int'(h[k]) & c);
        below = ((b < int'(e[k])) || (b == int'(e[k]) && l == 1)) ? 1 : 0;
        next[2*carry+below] = ext_add(next[2*carry+below], ext_mul(state[2*c+l], weight_table[k][2*a+b]));
      end
      state = next;
    end
    if (h[INDEX_BITS]) indicator = '0;
    else if (e[INDEX_BITS]) indicator = ext_add(state[1], state[0]);
    else indicator = state[1];
    return ext_mul(v, indicator);
  endfunction

  // CASE FILES
  logic [127:0] case_words [CASE_WORDS];
  int case_records = 0;
  int record_base [MAX_RECORDS];
  string case_path = "";

  task automatic load_cases(input string path);
    int position;
    int columns;
    case_path = path;
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = FILL_WORD;
    $readmemh(path, case_words);
    case_records = 0;
    if ($isunknown(case_words[0]) || case_words[0] == FILL_WORD || case_words[0] == 0 || case_words[0] > MAX_RECORDS) begin
      fail($sformatf("%s: no record count in word 0", path));
      return;
    end
    case_records = int'(case_words[0]);
    position = 1;
    for (int r = 0; r < case_records; r++) begin
      record_base[r] = position;
      columns = int'(case_words[position][10:0]);
      if ($isunknown(case_words[position]) || columns < 1 || columns > MAX_COLUMNS) begin
        fail($sformatf("%s: record %0d has no valid column count", path, r));
        case_records = r;
        return;
      end
      position += 2 * columns + CHALLENGE_BEATS + 2;
      if (position > CASE_WORDS || $isunknown(case_words[position-1]) || case_words[position-1] == FILL_WORD) begin
        fail($sformatf("%s: record %0d is cut short", path, r));
        case_records = r;
        return;
      end
    end
  endtask

  // ROUND SERVER
  // Rounds are taken from the case file or derived, and every expected sum is recomputed, in one process
  // that callers queue on. The bench stops on any disagreement with a case file.
  localparam int ROUND_TAKE = 0;
  localparam int ROUND_DERIVE = 1;
  localparam int ROUND_GIVEN = 2;
  int round_tickets = 0;
  int round_served = 0;
  int round_command = ROUND_TAKE;
  int round_record = 0;

  initial begin
    int position;
    ext_t total;
    logic [28:0] previous;
    forever begin
      wait (round_tickets != round_served);
      if (round_command == ROUND_TAKE) begin
        position = record_base[round_record];
        round_id = case_words[position][127:96];
        round_columns = int'(case_words[position][10:0]);
        position++;
        for (int y = 0; y < round_columns; y++) begin
          if (case_words[position+y] > 128'(FULL_HEIGHT))
            fail($sformatf("%s: record %0d height %0d out of range", case_path, round_record, y));
          round_heights[y] = case_words[position+y][28:0];
        end
        position += round_columns;
        for (int k = 0; k < 2 * walk_bits; k++) round_challenge[k] = case_words[position+k];
        position += CHALLENGE_BEATS;
        for (int y = 0; y < round_columns; y++) round_values[y] = case_words[position+y];
        position += round_columns;
        round_sum = case_words[position];
      end else if (round_command == ROUND_DERIVE) begin
        // New challenge and values on the current heights, so the round can follow the last one back to back.
        for (int k = 0; k < 2 * walk_bits; k++) round_challenge[k] = to_stream(random_element());
        for (int y = 0; y < round_columns; y++) round_values[y] = to_stream(random_element());
        round_id = 32'hD000_0000 | 32'(random_word()[15:0]);
      end

      make_weights();
      total = '0;
      previous = '0;
      for (int y = 0; y < round_columns; y++) begin
        total = ext_add(total, column_product(previous, round_heights[y], from_stream(round_values[y])));
        previous = round_heights[y];
      end
      if (round_command != ROUND_TAKE) round_sum = to_stream(total);
      else if (to_stream(total) !== round_sum)
        fail($sformatf("%s: record %0d (case %08h) expects %032h, bench reference gives %032h",
                       case_path, round_record, round_id, round_sum, to_stream(total)));
      round_served++;
    end
  end

  task automatic take_record(input int index);
    if (index >= case_records) begin
      fail($sformatf("%s: record %0d missing", case_path, index));
      return;
    end
    round_command = ROUND_TAKE;
    round_record = index;
    round_tickets++;
    wait (round_served == round_tickets);
  endtask

  task automatic derive_round();
    round_command = ROUND_DERIVE;
    round_tickets++;
    wait (round_served == round_tickets);
  endtask

  // The caller has set the heights, challenge and values of the round.
  task automatic given_round();
    round_command = ROUND_GIVEN;
    round_tickets++;
    wait (round_served == round_tickets);
  endtask

  // Keeps the first columns of the current heights, so the round takes fewer pairs.
  task automatic shorten_round(input int columns);
    if (round_columns > columns) round_columns = columns;
    derive_round();
  endtask

  // BENCH VIEW OF THE CORE STATE
  logic [28:0] height_shadow [MAX_COLUMNS];
  bit height_known [MAX_COLUMNS];
  int columns_shadow = 1;
  bit enable_allowed = 0;
  int sums_since_reset = 0;
  int discards_since_reset = 0;
  bit expect_length_error = 0;
  bit expect_value_error = 0;
  bit expect_refused = 0;
  int core_resets_seen = 0;
  int reset_events = 0;
  realtime last_release_time = 0.0;

  // The heights live in SRAM and are kept over a core reset.
  task automatic forget_core_state();
    columns_shadow = 1;
    enable_allowed = 0;
    sums_since_reset = 0;
    discards_since_reset = 0;
    expect_length_error = 0;
    expect_value_error = 0;
    expect_refused = 0;
  endtask

  // OBSERVING AND DRIVING
  // Each clock domain has one process that runs at the falling edge. It observes the ports, where every
  // flop output and every bench input is settled, and then drives the bench inputs for the next rising edge.
  // What it sees there is what that rising edge samples. Edge counts since a reset pin changed are kept at
  // the rising edges.

  // STREAM SOURCE
  logic [128:0] packet [$];
  bit packet_good = 0;
  logic [127:0] packet_sum = '0;
  int packet_position = 0;
  int packet_limit = 0;
  bit stream_abort = 0;
  int gap_percent = 0;
  int long_gap_percent = 0;
  longint last_beat_cycle = 0;
  longint first_beat_cycle = 0;
  int stream_tickets = 0;
  int stream_served = 0;
  bit source_busy = 0;
  bit source_taken = 0;
  int source_gap = 0;

  task automatic build_packet();
    packet.delete();
    for (int k = 0; k < CHALLENGE_BEATS; k++) packet.push_back({1'b0, round_challenge[k]});
    for (int y = 0; y < round_columns; y++) packet.push_back({y == round_columns - 1, round_values[y]});
    packet_good = 1;
    packet_sum = round_sum;
    packet_position = 0;
    packet_limit = packet.size();
  endtask

  task automatic stream_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {random_word(), random_word(), random_word(), random_word()};
    s_axis_tlast = random_word()[0];
  endtask

  // Sends packet[packet_position..packet_limit-1]; a good packet's sum is expected once its tlast beat is taken.
  task automatic send_packet();
    stream_tickets++;
    wait (stream_served == stream_tickets);
  endtask

  // CORE DOMAIN
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_closed = 0;
  bit core_armed = 0;
  bit in_packet = 0;
  logic [127:0] expected_sums [$];
  longint sum_deadlines [$];
  longint sum_cycles [$];
  longint packet_start_cycles [$];
  bit out_hold = 0;
  logic [127:0] out_hold_data;
  int ready_percent = 100;
  bit ready_stall = 0;
  logic [127:0] stream_expected;
  longint stream_deadline;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
  end

  always @(negedge clk) begin
    if (core_rst_n === 1'b0 && core_low_edges + 1 >= CLOSED_FROM_EDGE) begin
      if (!core_closed) begin
        core_armed = 1;
        core_resets_seen++;
        expected_sums.delete();
        sum_deadlines.delete();
        in_packet = 0;
        out_hold = 0;
        forget_core_state();
      end
      core_closed = 1;
    end else if (core_rst_n === 1'b1 && core_high_edges + 1 > FIRST_RUN_EDGE) begin
      core_closed = 0;
    end

    if (core_armed) begin
      if ($isunknown(s_axis_tready)) fail("s_axis_tready unknown");
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
      if ($isunknown(m_axis_tlast)) fail("m_axis_tlast unknown");
      if (core_closed && s_axis_tready !== 1'b0) fail("s_axis_tready high while the core is in reset");
      if (core_closed && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high while the core is in reset");
    end

    // Stream out: m_axis_tready for the next edge, then the handshake it makes with m_axis_tvalid.
    if (ready_stall) m_axis_tready = 1'b0;
    else if (ready_percent >= 100) m_axis_tready = 1'b1;
    else m_axis_tready = (random_below(100) < ready_percent);
    if (core_armed) begin
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown(m_axis_tdata)) fail("m_axis_tdata unknown while valid");
        if (m_axis_tlast !== 1'b1) fail("m_axis_tlast low with a round sum");
        if (expected_sums.size() == 0) fail($sformatf("m_axis_tvalid with no round outstanding, tdata %032h", m_axis_tdata));
      end
      if (out_hold && !core_closed && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== out_hold_data))
        fail($sformatf("stream out changed while stalled: valid %b, tdata %032h, was %032h",
                       m_axis_tvalid, m_axis_tdata, out_hold_data));
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && expected_sums.size() != 0) begin
        stream_expected = expected_sums.pop_front();
        stream_deadline = sum_deadlines.pop_front();
        if (m_axis_tdata !== stream_expected)
          fail($sformatf("round sum %0d: expected %032h, got %032h", sums_since_reset, stream_expected, m_axis_tdata));
        if (stream_deadline != 0 && clk_cycle > stream_deadline)
          fail($sformatf("round sum %0d came %0d cycles after its deadline", sums_since_reset, clk_cycle - stream_deadline));
        sum_cycles.push_back(clk_cycle);
        sums_since_reset++;
      end
      out_hold = (m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1);
      out_hold_data = m_axis_tdata;
    end

    // Stream in: a beat offered and not taken stays offered. A beat seen taken is held through the edge that
    // takes it and replaced at the next falling edge by the next beat, a gap or idle.
    if (source_taken) begin
      source_taken = 0;
      stream_idle();
    end
    if (source_busy && stream_abort) begin
      source_busy = 0;
      stream_idle();
      stream_served++;
    end
    if (!source_busy && stream_tickets != stream_served && !stream_abort) begin
      source_busy = 1;
      source_gap = 0;
    end
    if (source_busy && s_axis_tvalid !== 1'b1) begin
      if (source_gap > 0) source_gap--;
      else begin
        if (gap_percent > 0 && random_below(100) < gap_percent) source_gap = 1 + random_below(3);
        if (long_gap_percent > 0 && random_below(1000) < long_gap_percent) source_gap = 20 + random_below(200);
      end
      if (source_gap > 0) stream_idle();
      else begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = packet[packet_position][127:0];
        s_axis_tlast = packet[packet_position][128];
      end
    end else if (!source_busy) begin
      stream_idle();
    end
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (core_armed && !in_packet && !enable_allowed) fail("a packet started while CONTROL.ENABLE is 0");
      if (!in_packet) packet_start_cycles.push_back(clk_cycle);
      in_packet = !s_axis_tlast;
      if (packet_position == 0) first_beat_cycle = clk_cycle;
      last_beat_cycle = clk_cycle;
      // With the stream out ready and no round ahead, a sum is due within the interface's bound.
      if (s_axis_tlast && packet_good) begin
        sum_deadlines.push_back((expected_sums.size() == 0 && ready_percent >= 100 && !ready_stall) ?
                                clk_cycle + round_cycles_bound(round_columns) : 0);
        expected_sums.push_back(packet_sum);
      end
      packet_position++;
      source_taken = 1;
      if (packet_position >= packet_limit) begin
        source_busy = 0;
        stream_served++;
      end
    end
  end

  // CONFIGURATION DOMAIN
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  bit cfg_closed = 0;
  bit cfg_armed = 0;
  int core_low_cfg_edges = 0;
  int core_high_cfg_edges = 100;
  bit ack_before = 0;

  // Register host: callers queue requests, and the process raises each one at a falling edge.
  // host_edges counts rising edges from the raise to the one that samples reg_ack = 1.
  localparam int HOST_IDLE = 0;
  localparam int HOST_WAITING = 1;
  localparam int HOST_HOLDING = 2;
  int host_state = HOST_IDLE;
  bit host_dropped = 0;
  int host_edges = 0;
  int host_ack_rise_edges = 0;
  logic [31:0] host_rdata = '0;
  realtime host_ack_time = 0.0;
  longint host_ack_cfg_edge = 0;
  logic host_write = 1'b0;
  logic [15:0] host_address = '0;
  logic [31:0] host_data = '0;
  int host_tickets = 0;
  int host_served = 0;
  bit host_open_at_start = 0;
  int host_resets_at_start = 0;

  function automatic bit core_side_address(input logic [15:0] address);
    return (address[15:2] != 0 && address < 16'h0010) ||
           (address >= ADDR_HEIGHTS && address < ADDR_HEIGHTS + 16'(4 * MAX_COLUMNS));
  endfunction

  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    host_write = write;
    host_address = address;
    host_data = data;
    host_tickets++;
    wait (host_served == host_tickets);
  endtask

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      cfg_low_edges = 0;
      cfg_high_edges++;
    end
    if (core_rst_n === 1'b0) begin
      core_low_cfg_edges++;
      core_high_cfg_edges = 0;
    end else begin
      core_low_cfg_edges = 0;
      core_high_cfg_edges++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_rst_n === 1'b0 && cfg_low_edges + 1 >= CLOSED_FROM_EDGE) begin
      cfg_closed = 1;
      cfg_armed = 1;
    end else if (cfg_rst_n === 1'b1 && cfg_high_edges + 1 > FIRST_RUN_EDGE) begin
      cfg_closed = 0;
    end

    if (cfg_armed) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (cfg_closed && reg_ack !== 1'b0) fail("reg_ack high while the configuration side is in reset");
      if (reg_ack === 1'b1) begin
        if (reg_req !== 1'b1 && cfg_rst_n === 1'b1) fail("reg_ack with no request");
        if (ack_before) fail("reg_ack high for more than one cycle");
        if ($isunknown(reg_rdata)) fail("reg_rdata unknown in the ack cycle");
        if (core_side_address(reg_addr) && reg_req === 1'b1 &&
            ((core_rst_n === 1'b0 && core_low_cfg_edges + 1 >= CROSSING_CLOSED_EDGE) ||
             (core_rst_n === 1'b1 && core_high_cfg_edges + 1 <= FIRST_RUN_EDGE)))
          fail($sformatf("reg_ack on core-side address %04h while the core is in reset", reg_addr));
      end
      ack_before = (reg_ack === 1'b1);
    end

    // The host holds its request through the edge that samples reg_ack = 1 and changes it after.
    if (host_state == HOST_HOLDING) host_state = HOST_IDLE;
    if (host_state == HOST_WAITING) begin
      host_edges++;
      if (cfg_rst_n !== 1'b1) begin
        host_dropped = 1;
        host_state = HOST_IDLE;
        host_served++;
      end else if (reg_ack === 1'b1) begin
        host_edges++;
        host_ack_rise_edges = cfg_high_edges + 1;
        host_rdata = reg_rdata;
        host_ack_time = $realtime;
        host_ack_cfg_edge = cfg_edge_count;
        host_state = HOST_HOLDING;
        host_check_ack();
        host_served++;
      end else if (host_edges >= ACK_TIMEOUT_EDGES) begin
        fail($sformatf("no reg_ack for address %04h after %0d cfg_clk cycles", host_address, host_edges));
        host_dropped = 1;
        host_state = HOST_IDLE;
        host_served++;
      end
    end
    if (host_state == HOST_IDLE && host_tickets != host_served && cfg_rst_n === 1'b1) begin
      host_open_at_start = !cfg_closed && cfg_high_edges + 1 >= FIRST_RUN_EDGE;
      host_resets_at_start = reset_events;
      host_edges = 0;
      host_dropped = 0;
      host_state = HOST_WAITING;
      reg_req = 1'b1;
      reg_we = host_write;
      reg_addr = host_address;
      reg_wdata = host_data;
    end else if (host_state == HOST_IDLE) begin
      if (host_tickets != host_served) begin
        host_dropped = 1;
        host_served++;
      end
      reg_req = 1'b0;
      reg_we = random_word()[0];
      reg_addr = 16'(random_word());
      reg_wdata = random_word();
    end
  end

  task automatic host_check_ack();
    if (host_edges < ID_ACK_EDGES)
      fail($sformatf("reg_ack for address %04h after %0d cfg_clk edges", host_address, host_edges));
    if (host_address[15:2] == 0 && host_open_at_start && host_edges != ID_ACK_EDGES)
      fail($sformatf("ID access acknowledged after %0d cfg_clk edges, expected %0d", host_edges, ID_ACK_EDGES));
    if (host_open_at_start && reset_events == host_resets_at_start && $realtime - last_release_time > 40.0 * cfg_period &&
        host_edges > ACK_LIMIT_EDGES)
      fail($sformatf("access to %04h acknowledged after %0d cfg_clk edges outside resets", host_address, host_edges));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    if (address[15:2] == ADDR_CONTROL[15:2] && data[0]) enable_allowed = 1;
    reg_access(1'b1, address, data);
    if (!host_dropped && address[15:2] == ADDR_CONTROL[15:2] && !data[0]) enable_allowed = 0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0);
    data = host_rdata;
  endtask

  // The configuration side runs from edge 5 after cfg_rst_n rises, so ID raised in the first cycle after the
  // release is acknowledged at edge 7.
  task automatic id_first_after_release(input string what);
    reg_expect(ADDR_ID, ID_VALUE, what);
    if (!host_dropped && host_ack_rise_edges != FIRST_RUN_EDGE + ID_ACK_EDGES - 1)
      fail($sformatf("%s: ID raised at the release acknowledged at edge %0d after it, expected %0d",
                     what, host_ack_rise_edges, FIRST_RUN_EDGE + ID_ACK_EDGES - 1));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (!host_dropped && data !== expected)
      fail($sformatf("%s: read %04h gave %08h, expected %08h", what, address, data, expected));
  endtask

  function automatic logic [31:0] status_expected(input bit busy);
    return {8'h00, 8'(discards_since_reset), 8'(sums_since_reset), 4'h0,
            expect_refused, expect_value_error, expect_length_error, busy};
  endfunction

  task automatic check_status(input string what);
    reg_expect(ADDR_STATUS, status_expected(1'b0), what);
  endtask

  task automatic clear_status();
    reg_write(ADDR_STATUS, 32'h0000_000E);
    expect_length_error = 0;
    expect_value_error = 0;
    expect_refused = 0;
  endtask

  task automatic write_height(input int y, input logic [31:0] value);
    reg_write(ADDR_HEIGHTS + 16'(4 * y), value);
    if (host_dropped) return;
    if (value <= 32'(FULL_HEIGHT)) begin
      height_shadow[y] = value[28:0];
      height_known[y] = 1;
    end else begin
      expect_refused = 1;
    end
  endtask

  task automatic program_round();
    if (columns_shadow != round_columns) begin
      reg_write(ADDR_COLUMNS, 32'(round_columns));
      columns_shadow = round_columns;
    end
    for (int y = 0; y < round_columns; y++)
      if (!height_known[y] || height_shadow[y] !== round_heights[y]) write_height(y, 32'(round_heights[y]));
  endtask

  function automatic bit heights_loaded();
    if (columns_shadow != round_columns) return 0;
    for (int y = 0; y < round_columns; y++) if (!height_known[y] || height_shadow[y] !== round_heights[y]) return 0;
    return 1;
  endfunction

  task automatic send_round();
    build_packet();
    send_packet();
  endtask

  // Malformed packets are built from the current round and counted as discards once sent whole.
  task automatic send_bad_packet(input bit length_error, input bit value_error);
    packet_good = 0;
    packet_position = 0;
    packet_limit = packet.size();
    send_packet();
    if (packet_position == packet.size()) begin
      discards_since_reset++;
      if (length_error) expect_length_error = 1;
      if (value_error) expect_value_error = 1;
    end
  endtask

  task automatic set_packet_length(input int beats);
    while (packet.size() > beats) void'(packet.pop_back());
    while (packet.size() < beats) packet.push_back({1'b0, to_stream(random_element())});
    for (int i = 0; i < packet.size(); i++) packet[i][128] = (i == beats - 1);
    packet_limit = packet.size();
  endtask

  // WAITING
  task automatic wait_sums(input longint limit_cycles, input string what);
    longint start;
    start = clk_cycle;
    while (expected_sums.size() != 0) begin
      @(posedge clk);
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d round sums missing after %0d cycles", what, expected_sums.size(), limit_cycles));
        expected_sums.delete();
        return;
      end
    end
  endtask

  function automatic longint round_cycles_bound(input int columns);
    return longint'((columns + 31) / 32) * SPEC_PAIR_CYCLES + 2000;
  endfunction

  // Back to back, a round takes ceil(N/32) pairs and the cycle of its OP_READ.
  function automatic longint round_period(input int columns);
    return longint'((columns + 31) / 32) * SPEC_PAIR_CYCLES + 1;
  endfunction

  // Sums from index first on came from rounds of round_columns that followed each other back to back.
  task automatic check_periods(input int first, input string what);
    for (int r = first + 1; r < sum_cycles.size(); r++) begin
      $display("%s: round sum %0d at clk cycle %0d, %0d cycles after the one before", what, r - first,
               sum_cycles[r], sum_cycles[r] - sum_cycles[r-1]);
      if (sum_cycles[r] - sum_cycles[r-1] != round_period(round_columns))
        fail($sformatf("%s: %0d cycles between back-to-back round sums of %0d columns, expected %0d",
                       what, sum_cycles[r] - sum_cycles[r-1], round_columns, round_period(round_columns)));
    end
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    wait_sums(longint'(6) * round_cycles_bound(MAX_COLUMNS), what);
    for (int i = 0; i < 200; i++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_BUSY]) return;
    end
    fail($sformatf("%s: STATUS.BUSY still set with every round sum received", what));
  endtask

  task automatic run_record(input int index, input string what);
    take_record(index);
    if (!heights_loaded()) begin
      wait_idle(what);
      program_round();
    end
    send_round();
  endtask

  // A second round on the same heights, sent while the current one runs, so that the two sums come
  // one round period apart.
  task automatic follow_back_to_back(input string what);
    int first;
    first = sum_cycles.size() + expected_sums.size() - 1;
    derive_round();
    send_round();
    wait_sums(2 * round_cycles_bound(round_columns), what);
    if (sum_cycles.size() != first + 2) fail($sformatf("%s: %0d round sums seen, expected 2", what, sum_cycles.size() - first));
    else check_periods(first, what);
  endtask

  task automatic run_file(input string path);
    load_cases(path);
    for (int r = 0; r < case_records; r++) run_record(r, $sformatf("%s record %0d", path, r));
    wait_idle(path);
  endtask

  // RESETS
  task automatic core_reset_pulse(input realtime length);
    step_clear_of_edges();
    core_rst_n = 1'b0;
    reset_events++;
    #(length);
    step_clear_of_edges();
    core_rst_n = 1'b1;
    last_release_time = $realtime;
  endtask

  task automatic cfg_reset_pulse(input realtime length);
    step_clear_of_edges();
    cfg_rst_n = 1'b0;
    reset_events++;
    #(length);
    step_clear_of_edges();
    cfg_rst_n = 1'b1;
    last_release_time = $realtime;
  endtask

  task automatic both_reset_pulse(input realtime core_ahead, input realtime overlap, input realtime cfg_behind);
    step_clear_of_edges();
    core_rst_n = 1'b0;
    reset_events++;
    #(core_ahead);
    step_clear_of_edges();
    cfg_rst_n = 1'b0;
    #(overlap);
    step_clear_of_edges();
    core_rst_n = 1'b1;
    #(cfg_behind);
    step_clear_of_edges();
    cfg_rst_n = 1'b1;
    last_release_time = $realtime;
  endtask

  task automatic wait_open();
    while (core_rst_n !== 1'b1 || cfg_rst_n !== 1'b1 || core_closed || cfg_closed) @(posedge clk);
    repeat (2) @(posedge cfg_clk);
  endtask

  task automatic power_on_reset();
    #0.1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reset_events++;
    #(cfg_reset_minimum());
    step_clear_of_edges();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    last_release_time = $realtime;
    wait_open();
  endtask

  task automatic check_core_defaults(input string what);
    reg_expect(ADDR_CONTROL, 32'h0, {what, ": CONTROL after core reset"});
    reg_expect(ADDR_COLUMNS, 32'h1, {what, ": COLUMNS after core reset"});
    reg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS after core reset"});
  endtask

  // After a core reset the first accesses come in the first cycle after release: a register read,
  // and the round's first beat, which must wait until ENABLE is written.
  task automatic recover_after_core_reset(input string what, input bit cfg_released = 0);
    build_packet();
    fork
      send_packet();
      begin
        if (cfg_released) id_first_after_release({what, ": ID read raised at the release"});
        reg_expect(ADDR_COLUMNS, 32'h1, {what, ": COLUMNS read raised at the release"});
        check_core_defaults(what);
        program_round();
        reg_write(ADDR_CONTROL, 32'h1);
      end
    join
    wait_sums(round_cycles_bound(round_columns), what);
    wait_idle(what);
    check_status({what, ": status after recovery"});
  endtask

  task automatic start_record(input int record, input string what);
    take_record(record);
    shorten_round(32);
    wait_idle(what);
    program_round();
    reg_write(ADDR_CONTROL, 32'h1);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    logic [31:0] id;
    longint span;
    set_budget(250000.0);
    load_cases("tests/cases/workload.hex");
    if (case_records < 4) fail("workload.hex needs four rounds");
    reg_read(ADDR_ID, id);
    if (id !== ID_VALUE) fail($sformatf("ID read %08h, expected %08h", id, ID_VALUE));
    $display("FIGURE lanes %0d", id[7:0]);

    take_record(0);
    program_round();
    reg_write(ADDR_CONTROL, 32'h1);
    sum_cycles.delete();
    packet_start_cycles.delete();
    for (int r = 0; r < 4; r++) begin
      take_record(r);
      if (!heights_loaded()) fail($sformatf("workload round %0d has other heights and cannot follow back to back", r));
      send_round();
    end
    wait_sums(4 * round_cycles_bound(round_columns), "workload");

    if (sum_cycles.size() == 4) begin
      check_periods(0, "workload");
      // With two round buffers each packet loads while the round before it runs.
      for (int r = 0; r < 3; r++)
        if (packet_start_cycles.size() > r + 1 && packet_start_cycles[r+1] > sum_cycles[r])
          fail($sformatf("workload packet %0d started loading only after round %0d had finished", r + 1, r));
      span = sum_cycles[3] - sum_cycles[0];
      $display("FIGURE round_cycles %0d", (span + 1) / 3);
    end else begin
      fail($sformatf("workload: %0d round sums seen", sum_cycles.size()));
    end
    wait_idle("workload");
    check_status("workload status");
  endtask

  // TEST: RANDOM
  // The 40-column record is followed by a round on its heights, for the 40-column round period.
  task automatic test_random();
    set_budget(120000.0);
    reg_write(ADDR_CONTROL, 32'h1);
    load_cases("tests/cases/random.hex");
    for (int r = 0; r < case_records; r++) begin
      run_record(r, $sformatf("random record %0d", r));
      if (r == 1) begin
        if (round_columns != 40) fail($sformatf("random.hex record 1 has %0d columns, not 40", round_columns));
        follow_back_to_back("random, 40 columns back to back");
      end
    end
    wait_idle("random");
    check_status("random status");
  endtask

  // ACCUMULATOR BOUND
  // A lane sums a job's products unreduced in 68 bits, and the largest job can pass 2^67 (specification,
  // section Multiply-accumulate pipeline). Random operands keep a sum near a quarter of its bound, so this
  // round takes small signed challenge coefficients in its first seven bits (a negative one stands for p
  // less its size), found by a search with the reference arithmetic. The states and weights of those
  // steps then have many coefficients near p - 1. The low seven bits of t(y) are 89 for even y and 29 for
  // odd y, and each column from y = 1 on has a coefficient-0 job of five terms at or above 2^67, in step 4
  // into S(1,1) or in step 5 into S(0,0). The 17 columns reach that once in every tile, in slot A for
  // tiles 1 to 15 and in slot B for tile 0. The round sum is checked as every other.
  localparam int BOUND_BITS = 7;
  localparam logic [6:0] BOUND_LOW_EVEN = 7'd89;
  localparam logic [6:0] BOUND_LOW_ODD = 7'd29;
  localparam int BOUND_CHALLENGE [BOUND_BITS][2][4] = '{
    '{'{ 2,  0,  1,  0}, '{-4, -4, -2, -2}},
    '{'{ 0, -1, -1,  0}, '{ 3, -3,  3, -3}},
    '{'{ 1,  3,  4, -3}, '{ 0,  4,  4, -4}},
    '{'{ 3,  0,  1, -3}, '{ 0,  2, -1, -2}},
    '{'{-3, -3, -4, -1}, '{-4,  2,  3,  1}},
    '{'{ 4,  1,  4,  2}, '{-1,  4, -1, -4}},
    '{'{ 0, -2, -1,  1}, '{-1, -4,  2, -2}}};
  localparam logic [71:0] BOUND_SUM = 72'(1) << 67;

  // Challenge of bit k in the round below: zr for which = 0, zi for which = 1.
  function automatic ext_t bound_element(input int k, input int which);
    ext_t element;
    int c;
    for (int j = 0; j < 4; j++) begin
      c = BOUND_CHALLENGE[k][which][j];
      element[COEF_W*j +: COEF_W] = (c < 0) ? MODULUS - COEF_W'(-c) : COEF_W'(c);
    end
    return element;
  endfunction

  // Coefficient 0 of a * b as the lane accumulates it, a0 b0 + 3 (a1 b3 + a2 b2 + a3 b1), unreduced.
  function automatic logic [71:0] unreduced_coefficient_0(input ext_t a, input ext_t b);
    logic [71:0] sum;
    sum = 72'(a[0 +: COEF_W]) * 72'(b[0 +: COEF_W]);
    for (int i = 1; i < 4; i++)
      sum += 72'(3) * 72'(a[COEF_W*i +: COEF_W]) * 72'(b[COEF_W*(4-i) +: COEF_W]);
    return sum;
  endfunction

  // Largest unreduced coefficient-0 job of the first bits of a column, from the current weight table.
  function automatic logic [71:0] largest_job_sum(input logic [28:0] h, input logic [28:0] e, input int bits);
    ext_t state [4];
    ext_t next [4];
    logic [71:0] job [4];
    logic [71:0] largest;
    int a;
    int b;
    int c;
    int l;
    int destination;
    largest = '0;
    state[0] = EXT_ONE;
    for (int s = 1; s < 4; s++) state[s] = '0;
    for (int k = 0; k < bits; k++) begin
      for (int s = 0; s < 4; s++) begin
        next[s] = '0;
        job[s] = '0;
      end
      for (int source = 0; source < 8; source++) begin
        c = source >> 2;
        l = (source >> 1) & 1;
        a = source & 1;
        b = a ^ int'(h[k]) ^ c;
        destination = 2 * ((a & int'(h[k])) | (a & c) | (int'(h[k]) & c)) +
                      (((b < int'(e[k])) || (b == int'(e[k]) && l == 1)) ? 1 : 0);
        next[destination] = ext_add(next[destination], ext_mul(state[2*c+l], weight_table[k][2*a+b]));
        job[destination] += unreduced_coefficient_0(state[2*c+l], weight_table[k][2*a+b]);
      end
      for (int s = 0; s < 4; s++) if (job[s] > largest) largest = job[s];
      state = next;
    end
    return largest;
  endfunction

  task automatic run_accumulator_bound();
    logic [21:0] upper;
    wait_idle("before the accumulator bound");
    round_columns = TILES + 1;
    upper = '0;
    for (int y = 0; y < round_columns; y++) begin
      upper += 22'(1 + random_below(1 << 13));
      round_heights[y] = {upper, (y % 2 == 0) ? BOUND_LOW_EVEN : BOUND_LOW_ODD};
    end
    for (int k = 0; k < INDEX_BITS; k++) begin
      round_challenge[2*k] = to_stream((k < BOUND_BITS) ? bound_element(k, 0) : random_element());
      round_challenge[2*k+1] = to_stream((k < BOUND_BITS) ? bound_element(k, 1) : random_element());
    end
    for (int y = 0; y < round_columns; y++) round_values[y] = to_stream(random_element());
    round_id = 32'hB000_0000 | 32'(random_word()[15:0]);
    given_round();
    for (int y = 1; y < round_columns; y++)
      if (largest_job_sum(round_heights[y-1], round_heights[y], BOUND_BITS) < BOUND_SUM)
        fail($sformatf("accumulator bound: column %0d has no job at or above 2^67", y));
    program_round();
    send_round();
    wait_idle("accumulator bound");
  endtask

  // TEST: EDGE
  task automatic test_edge();
    set_budget(100000.0);
    reg_write(ADDR_CONTROL, 32'h1);
    run_file("tests/cases/edge.hex");
    check_status("edge status");

    write_height(5, 32'(FULL_HEIGHT));
    reg_expect(ADDR_HEIGHTS + 16'd20, 32'(FULL_HEIGHT), "height 2^28 accepted");
    check_status("height 2^28 is not refused");
    write_height(5, 32'(FULL_HEIGHT) + 1);
    check_status("height 2^28 + 1 refused");
    reg_expect(ADDR_HEIGHTS + 16'd20, 32'(FULL_HEIGHT), "refused height leaves the old value");
    write_height(5, 32'h1FFF_FFFF);
    reg_expect(ADDR_HEIGHTS + 16'd20, 32'(FULL_HEIGHT), "refused height leaves the old value");
    clear_status();
    check_status("REFUSED cleared");

    run_file("tests/cases/maxval.hex");
    check_status("maxval status");

    run_accumulator_bound();
    check_status("accumulator bound status");
  endtask

  // TEST: LARGE
  // At 512 columns there are two buffers, so a second round follows the first back to back. Above 512 there
  // is one. The same packet offered again must wait until the round before is done, and a core reset then
  // cuts it short to save the second round's time.
  task automatic test_large();
    longint round_span;
    longint previous_last_beat;
    set_budget(600000.0);
    reg_write(ADDR_CONTROL, 32'h1);
    load_cases("tests/cases/large.hex");
    for (int r = 0; r < case_records; r++) begin
      run_record(r, $sformatf("large record %0d", r));
      if (round_columns == 512) follow_back_to_back("large, 512 columns back to back");
      if (round_columns > 512 && round_columns < MAX_COLUMNS) begin
        round_span = longint'((round_columns + 31) / 32) * SPEC_PAIR_CYCLES;
        previous_last_beat = last_beat_cycle;
        fork
          send_round();
          begin
            wait (packet_position > 0);
            if (first_beat_cycle - previous_last_beat < round_span)
              fail($sformatf("a %0d-column packet started loading %0d cycles after the one before, while its round ran",
                             round_columns, first_beat_cycle - previous_last_beat));
            repeat (20) @(posedge clk);
            stream_abort = 1;
            core_reset_pulse(core_reset_minimum());
          end
        join
        stream_abort = 0;
        reg_write(ADDR_CONTROL, 32'h1);
      end
    end
    wait_idle("large");
    check_status("large status");
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    bit rounds_done;
    set_budget(100000.0);
    load_cases("tests/cases/random.hex");
    start_record(1, "backpressure");
    gap_percent = 30;
    long_gap_percent = 8;
    ready_percent = 40;
    rounds_done = 0;
    fork
      begin
        send_round();
        for (int r = 0; r < 6; r++) begin
          derive_round();
          send_round();
        end
        rounds_done = 1;
      end
      begin
        // Hold the stream out long enough that both slice entries fill and a later round waits.
        repeat (3000) @(posedge clk);
        ready_stall = 1;
        repeat (4 * SPEC_PAIR_CYCLES) @(posedge clk);
        ready_stall = 0;
        repeat (2000) @(posedge clk);
        ready_percent = 10;
        while (!rounds_done) @(posedge clk);
        ready_percent = 60;
      end
    join
    wait_sums(8 * round_cycles_bound(round_columns), "backpressure");
    ready_percent = 100;
    gap_percent = 0;
    long_gap_percent = 0;
    wait_idle("backpressure");
    check_status("backpressure status");
  endtask

  // TEST: REGISTERS
  task automatic check_register_file(input string what);
    reg_expect(ADDR_CONTROL, enable_allowed ? 32'h1 : 32'h0, {what, ": CONTROL"});
    reg_expect(ADDR_COLUMNS, 32'(columns_shadow), {what, ": COLUMNS"});
    check_status({what, ": STATUS"});
    for (int y = 0; y < MAX_COLUMNS; y++)
      if (height_known[y] && (y < 8 || y > MAX_COLUMNS - 8 || y % 97 == 0))
        reg_expect(ADDR_HEIGHTS + 16'(4 * y), 32'(height_shadow[y]), {what, ": height"});
  endtask

  task automatic registers_columns();
    int good [8] = '{1024, 1, 513, 512, 2, 1023, 'h2AA, 'h155};
    int bad [7] = '{0, 1025, 2047, 'hFFFF, 'h8000_0001, 'h0000_0801, 'h0001_0100};
    for (int i = 0; i < 8; i++) begin
      reg_write(ADDR_COLUMNS, 32'(good[i]));
      columns_shadow = good[i];
      reg_expect(ADDR_COLUMNS, 32'(good[i]), "COLUMNS in range");
    end
    check_status("COLUMNS in range not refused");
    for (int i = 0; i < 7; i++) begin
      reg_write(ADDR_COLUMNS, 32'(bad[i]));
      expect_refused = 1;
      reg_expect(ADDR_COLUMNS, 32'h155, "COLUMNS after a refused write");
      check_status("COLUMNS out of range refused");
      reg_write(ADDR_STATUS, 32'h0000_0008);
      expect_refused = 0;
      check_status("REFUSED cleared by W1C");
    end
  endtask

  task automatic registers_heights();
    int sample [$];
    sample.push_back(0);
    sample.push_back(MAX_COLUMNS - 1);
    for (int b = 0; b < 10; b++) begin
      sample.push_back(1 << b);
      sample.push_back(MAX_COLUMNS - 1 - (1 << b));
    end
    for (int i = 0; i < 24; i++) sample.push_back(random_below(MAX_COLUMNS));
    foreach (sample[i]) write_height(sample[i], {4'h0, random_word()[27:0]});
    foreach (sample[i]) reg_expect(ADDR_HEIGHTS + 16'(4 * sample[i]), 32'(height_shadow[sample[i]]), "height");
    for (int b = 0; b < 29; b++) begin
      write_height(7, 32'(1) << b);
      reg_expect(ADDR_HEIGHTS + 16'd28, 32'(1) << b, "height data bit");
    end
    write_height(7, 32'(FULL_HEIGHT) - 1);
    reg_expect(ADDR_HEIGHTS + 16'd28, 32'(FULL_HEIGHT) - 1, "height 2^28 - 1");
    write_height(7, 32'(FULL_HEIGHT) + 1);
    write_height(7, 32'h1FFF_FFFF);
    write_height(7, 32'h2000_0000);
    write_height(7, 32'h8000_0005);
    write_height(7, 32'hFFFF_FFFF);
    reg_expect(ADDR_HEIGHTS + 16'd28, 32'(FULL_HEIGHT) - 1, "height after refused writes");
    check_status("heights above 2^28 refused");
    clear_status();
  endtask

  task automatic registers_unmapped();
    logic [15:0] unmapped [27] = '{16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0040, 16'h0080, 16'h0104,
                                   16'h0208, 16'h0404, 16'h0808, 16'h0FFC, 16'h2000, 16'h2004, 16'h3000, 16'h3FFC,
                                   16'h5000, 16'h8000, 16'h8004, 16'h8008, 16'h800C, 16'h9000, 16'h9FFC, 16'hF000,
                                   16'hFFFC, 16'h4004, 16'h0C0C};
    for (int i = 0; i < 27; i++) reg_write(unmapped[i], 32'hFFFF_FFFF);
    for (int i = 0; i < 27; i++) reg_expect(unmapped[i], 32'h0, "unmapped address");
    check_register_file("after writes to unmapped addresses");
    reg_expect(ADDR_ID, ID_VALUE, "ID after writes to unmapped addresses");
  endtask

  // Address bits [1:0] are ignored.
  task automatic registers_low_address_bits();
    reg_expect(16'h0003, ID_VALUE, "ID at 0x0003");
    reg_write(16'h0007, 32'h1);
    reg_expect(16'h0005, 32'h1, "CONTROL at 0x0005");
    reg_write(16'h0006, 32'h0);
    reg_expect(16'h0004, 32'h0, "CONTROL written at 0x0006");
    reg_write(16'h000E, 32'h21);
    columns_shadow = 'h21;
    reg_expect(16'h000D, 32'h21, "COLUMNS at 0x000D");
    reg_expect(16'h000B, status_expected(1'b0), "STATUS at 0x000B");
    reg_write(ADDR_HEIGHTS + 16'd46, 32'h0ABC_DEF1);
    height_shadow[11] = 29'h0ABC_DEF1;
    height_known[11] = 1;
    reg_expect(ADDR_HEIGHTS + 16'd44, 32'h0ABC_DEF1, "height 11 written at 0x102E");
    reg_expect(ADDR_HEIGHTS + 16'd47, 32'h0ABC_DEF1, "height 11 at 0x102F");
    reg_expect(ADDR_HEIGHTS + 16'(4 * MAX_COLUMNS - 1), 32'(height_shadow[MAX_COLUMNS-1]), "height 1023 at 0x1FFF");
  endtask

  task automatic registers_status();
    take_record(0);
    program_round();
    reg_write(ADDR_CONTROL, 32'h1);
    send_round();
    wait_idle("first round");
    check_status("one round");
    build_packet();
    set_packet_length(5);
    send_bad_packet(1, 0);
    build_packet();
    packet[3][40] = 1'b1;
    packet[3][63] = 1'b1;
    send_bad_packet(0, 1);
    reg_write(ADDR_COLUMNS, 32'h0);
    expect_refused = 1;
    repeat (20) @(posedge clk);
    check_status("all error bits");
    reg_write(ADDR_STATUS, 32'hFFFF_FFF1);
    check_status("STATUS write without the error bits");
    reg_write(ADDR_STATUS, 32'h0000_0002);
    expect_length_error = 0;
    check_status("LENGTH_ERROR cleared alone");
    reg_write(ADDR_STATUS, 32'h0000_0004);
    expect_value_error = 0;
    check_status("VALUE_ERROR cleared alone");
    reg_write(ADDR_STATUS, 32'h0000_0008);
    expect_refused = 0;
    check_status("REFUSED cleared alone");
  endtask

  task automatic registers_enable();
    reg_write(ADDR_CONTROL, 32'h0);
    build_packet();
    fork
      send_packet();
      begin
        repeat (100) @(posedge clk);
        if (packet_position != 0) fail("stream in took a beat with ENABLE 0");
        reg_write(ADDR_CONTROL, 32'h1);
      end
    join
    wait_sums(round_cycles_bound(round_columns), "round after ENABLE");

    // ENABLE cleared in mid-packet: the packet completes and the next one waits.
    build_packet();
    packet_limit = 20;
    send_packet();
    reg_write(ADDR_CONTROL, 32'h0);
    packet_limit = packet.size();
    send_packet();
    build_packet();
    fork
      send_packet();
      begin
        repeat (200) @(posedge clk);
        if (packet_position != 0) fail("a packet started with ENABLE 0");
        reg_write(ADDR_CONTROL, 32'h1);
      end
    join
    wait_idle("ENABLE cleared in mid-packet");
    check_status("ENABLE cleared in mid-packet");
  endtask

  task automatic registers_busy();
    take_record(1);
    shorten_round(24);
    wait_idle("before busy writes");
    program_round();
    build_packet();
    packet_limit = 30;
    send_packet();
    reg_expect(ADDR_STATUS, status_expected(1'b1), "BUSY while a packet loads");
    reg_write(ADDR_HEIGHTS + 16'd12, 32'h0000_1234);
    reg_write(ADDR_COLUMNS, 32'd17);
    expect_refused = 1;
    reg_expect(ADDR_STATUS, status_expected(1'b1), "writes refused while a packet loads");
    reg_expect(ADDR_HEIGHTS + 16'd12, 32'(round_heights[3]), "height after a refused write while loading");
    reg_expect(ADDR_COLUMNS, 32'(round_columns), "COLUMNS after a refused write while loading");
    packet_limit = packet.size();
    send_packet();

    repeat (200) @(posedge clk);
    reg_write(ADDR_STATUS, 32'h0000_0008);
    expect_refused = 0;
    reg_expect(ADDR_STATUS, status_expected(1'b1), "BUSY while a round runs");
    reg_write(ADDR_HEIGHTS + 16'(4 * (round_columns - 1)), 32'h0000_0001);
    reg_write(ADDR_COLUMNS, 32'd1);
    expect_refused = 1;
    reg_expect(ADDR_STATUS, status_expected(1'b1), "writes refused while a round runs");
    for (int y = 0; y < round_columns; y += 7)
      reg_expect(ADDR_HEIGHTS + 16'(4 * y), 32'(round_heights[y]), "height read while a round runs");
    reg_expect(ADDR_HEIGHTS + 16'(4 * (round_columns - 1)), 32'(round_heights[round_columns-1]), "height after a refused write in a round");
    reg_expect(ADDR_COLUMNS, 32'(round_columns), "COLUMNS read while a round runs");
    wait_idle("busy round");
    check_status("after the busy round");
    clear_status();
  endtask

  // Gives the packet up when the port has not taken its first beat within limit cycles.
  task automatic expect_start(input int limit, input string what);
    longint start;
    start = clk_cycle;
    while (packet_position == 0 && clk_cycle - start < limit) @(posedge clk);
    if (packet_position == 0) begin
      fail($sformatf("%s: first beat not taken within %0d cycles", what, limit));
      stream_abort = 1;
      while (source_busy) @(posedge clk);
      stream_abort = 0;
    end
  endtask

  // A packet of more than 512 columns holds both round buffers, so its discard must free both before the
  // next one can start. The long packet is 2048 beats over the right length, a whole wrap of any beat
  // counter up to 11 bits, and its bad lane lies past that point.
  task automatic discards_over_half();
    int columns;
    columns = 600;
    reg_write(ADDR_COLUMNS, 32'(columns));
    columns_shadow = columns;

    build_packet();
    set_packet_length(5);
    send_bad_packet(1, 0);
    repeat (50) @(posedge clk);
    check_status("short packet over 512 columns");
    clear_status();

    build_packet();
    set_packet_length(2048 + CHALLENGE_BEATS + columns);
    packet[2048 + CHALLENGE_BEATS + 40][95] = 1'b1;
    fork
      send_bad_packet(1, 1);
      expect_start(400, "packet after the discard of one over 512 columns");
    join
    repeat (50) @(posedge clk);
    check_status("long packet over 512 columns");
    clear_status();

    reg_write(ADDR_COLUMNS, 32'(round_columns));
    columns_shadow = round_columns;
  endtask

  task automatic registers_discards();
    for (int kind = 0; kind < 14; kind++) begin
      build_packet();
      case (kind)
        0: begin set_packet_length(1); send_bad_packet(1, 0); end
        1: begin set_packet_length(CHALLENGE_BEATS); send_bad_packet(1, 0); end
        2: begin set_packet_length(CHALLENGE_BEATS + round_columns - 1); send_bad_packet(1, 0); end
        3: begin set_packet_length(CHALLENGE_BEATS + round_columns + 1); send_bad_packet(1, 0); end
        4: begin set_packet_length(CHALLENGE_BEATS + round_columns + 600); send_bad_packet(1, 0); end
        5: begin packet[0][31:0] = MODULUS; send_bad_packet(0, 1); end
        6: begin packet[CHALLENGE_BEATS-1][127] = 1'b1; send_bad_packet(0, 1); end
        7: begin packet[CHALLENGE_BEATS][63:32] = 32'hFFFF_FFFF; send_bad_packet(0, 1); end
        8: begin packet[packet.size()-1][95:64] = MODULUS + 1; send_bad_packet(0, 1); end
        9: begin packet[CHALLENGE_BEATS+3][127:96] = 32'h8000_0000; send_bad_packet(0, 1); end
        10: begin packet[17][30:0] = 31'h7FFF_FFFF; send_bad_packet(0, 1); end
        11: begin packet[11][63:32] = MODULUS; packet[12][95:64] = MODULUS; send_bad_packet(0, 1); end
        12: begin
          set_packet_length(CHALLENGE_BEATS + round_columns + 40);
          packet[CHALLENGE_BEATS + round_columns + 20][31] = 1'b1;
          send_bad_packet(1, 1);
        end
        default: begin set_packet_length(20); packet[19][95:64] = 32'hFFFF_FFFF; send_bad_packet(1, 1); end
      endcase
      repeat (50) @(posedge clk);
      check_status($sformatf("discarded packet kind %0d", kind));
      clear_status();
    end
    discards_over_half();
    send_round();
    wait_idle("good packet after discards");
    check_status("good packet after discards");

    // A long packet sent while a round runs must not reach the running round's buffer.
    derive_round();
    send_round();
    build_packet();
    set_packet_length(CHALLENGE_BEATS + round_columns + 700);
    send_bad_packet(1, 0);
    derive_round();
    send_round();
    wait_idle("long packet during a round");
    check_status("long packet during a round");
    clear_status();

    build_packet();
    set_packet_length(1);
    for (int i = 0; i < 256; i++) send_bad_packet(1, 0);
    repeat (50) @(posedge clk);
    check_status("DISCARDED after 256 more discards");
    clear_status();
  endtask

  task automatic test_registers();
    set_budget(160000.0);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_ID, ID_VALUE, "ID back to back");
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    check_core_defaults("registers");

    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after writing ones");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after writing ENABLE 0");

    registers_columns();
    registers_heights();
    registers_unmapped();
    registers_low_address_bits();
    load_cases("tests/cases/random.hex");
    registers_status();
    registers_enable();
    registers_busy();
    registers_discards();
    check_register_file("registers end");
  endtask

  // TEST: RESETS
  task automatic scenario_core_reset_in_packet(input int record);
    start_record(record, "core reset during a packet");
    build_packet();
    fork
      send_packet();
      begin
        wait (packet_position >= 1 + random_below(CHALLENGE_BEATS + round_columns - 2));
        repeat (random_below(3)) @(posedge clk);
        stream_abort = 1;
        core_reset_pulse(core_reset_minimum());
      end
    join
    stream_abort = 0;
    recover_after_core_reset("core reset during a packet");
  endtask

  task automatic scenario_core_reset_in_round(input int record);
    start_record(record, "core reset during a round");
    send_round();
    repeat (10 + random_below(SPEC_PAIR_CYCLES * ((round_columns + 31) / 32))) @(posedge clk);
    core_reset_pulse(core_reset_minimum());
    recover_after_core_reset("core reset during a round");
  endtask

  task automatic scenario_core_reset_held_sum(input int record);
    start_record(record, "core reset with a round sum held");
    ready_stall = 1;
    send_round();
    derive_round();
    send_round();
    while (m_axis_tvalid !== 1'b1) @(posedge clk);
    repeat (random_below(200)) @(posedge clk);
    core_reset_pulse(core_reset_minimum());
    ready_stall = 0;
    recover_after_core_reset("core reset with a round sum held");
  endtask

  // Register reads run beside two rounds; a configuration reset drops one and the rounds go on.
  task automatic scenario_cfg_reset_in_traffic(input int record);
    logic [31:0] data;
    bit rounds_done;
    int y;
    start_record(record, "configuration reset in traffic");
    rounds_done = 0;
    fork
      begin
        send_round();
        derive_round();
        send_round();
        wait_sums(3 * round_cycles_bound(round_columns), "rounds across a configuration reset");
        rounds_done = 1;
      end
      begin
        while (!rounds_done) begin
          y = random_below(round_columns);
          case (random_below(4))
            0: reg_expect(ADDR_ID, ID_VALUE, "ID during rounds");
            1: reg_expect(ADDR_COLUMNS, 32'(round_columns), "COLUMNS during rounds");
            2: reg_expect(ADDR_HEIGHTS + 16'(4 * y), 32'(round_heights[y]), "height during rounds");
            default: reg_read(ADDR_STATUS, data);
          endcase
          if (host_dropped) begin
            wait (cfg_rst_n === 1'b1);
            id_first_after_release("ID first after a configuration reset");
          end
        end
      end
      begin
        repeat (1000 + random_below(3000)) @(posedge clk);
        cfg_reset_pulse(cfg_reset_minimum());
      end
    join
    wait_open();
    wait_idle("configuration reset in traffic");
    check_register_file("after a configuration reset in traffic");
  endtask

  task automatic scenario_both_resets(input int record);
    logic [31:0] data;
    start_record(record, "both resets");
    send_round();
    repeat (100 + random_below(3000)) @(posedge clk);
    fork
      reg_read(ADDR_COLUMNS, data);
      begin
        #(random_below(30) * 0.3);
        both_reset_pulse(0.05 + random_below(8) * 0.5, cfg_reset_minimum(), random_below(8) * 0.5);
      end
    join
    recover_after_core_reset("both resets", 1);
  endtask

  task automatic random_traffic(input longint cycles);
    longint stop;
    logic [31:0] data;
    int resets_before;
    int beat;
    int lane;
    logic [128:0] corrupted;
    stop = clk_cycle + cycles;
    fork
      begin
        while (clk_cycle < stop && !stream_abort) begin
          derive_round();
          build_packet();
          case (random_below(5))
            0: begin set_packet_length(1 + random_below(80)); send_bad_packet(1, 0); end
            1: begin
              beat = random_below(packet.size());
              lane = random_below(4);
              corrupted = packet[beat];
              corrupted[32 * lane + 31] = 1'b1;
              packet[beat] = corrupted;
              send_bad_packet(0, 1);
            end
            default: send_packet();
          endcase
        end
      end
      begin
        while (clk_cycle < stop) begin
          resets_before = core_resets_seen;
          if (cfg_rst_n !== 1'b1) @(posedge cfg_clk);
          else if (random_below(2) == 0) reg_expect(ADDR_ID, ID_VALUE, "ID during random traffic");
          else begin
            reg_read(ADDR_COLUMNS, data);
            if (!host_dropped && core_rst_n === 1'b1 && resets_before == core_resets_seen && data !== 32'(columns_shadow))
              fail($sformatf("COLUMNS read %08h during random traffic, expected %08h", data, columns_shadow));
          end
        end
      end
      begin
        ready_percent = 30 + random_below(71);
        gap_percent = random_below(40);
        while (clk_cycle < stop) @(posedge clk);
      end
    join
  endtask

  // After a core reset the stream source has stopped, so the traffic goes on only briefly.
  task automatic scenario_random_start(input int record);
    int kind;
    int reset_at;
    kind = random_below(3);
    reset_at = 500 + random_below(2500);
    start_record(record, "random start");
    fork
      random_traffic(reset_at + ((kind == 1) ? 2500 + random_below(5500) : 300 + random_below(500)));
      begin
        repeat (reset_at) @(posedge clk);
        if (kind != 1) stream_abort = 1;
        case (kind)
          0: core_reset_pulse(core_reset_minimum());
          1: cfg_reset_pulse(cfg_reset_minimum());
          default: both_reset_pulse(random_below(10) * 0.7 + 0.05, cfg_reset_minimum(), random_below(10) * 0.7);
        endcase
      end
    join
    stream_abort = 0;
    ready_percent = 100;
    gap_percent = 0;
    wait_open();
    if (kind == 1) begin
      wait_sums(6 * round_cycles_bound(round_columns), "rounds across a configuration reset");
      wait_idle("random start, configuration reset");
      check_register_file("random start, configuration reset");
      clear_status();
      send_round();
      wait_idle("random start, configuration reset");
    end else begin
      core_reset_pulse(core_reset_minimum());
      recover_after_core_reset($sformatf("random start, reset kind %0d", kind));
    end
  endtask

  task automatic test_resets();
    set_budget(220000.0);
    load_cases("tests/cases/random.hex");
    scenario_core_reset_in_packet(1);
    scenario_core_reset_in_round(2);
    scenario_core_reset_held_sum(0);
    scenario_cfg_reset_in_traffic(3);
    scenario_both_resets(4);
    for (int i = 0; i < 2; i++) scenario_random_start(5 + i);
  endtask

  // TEST: CROSSING
  // A core-side request is raised just after a cfg_clk edge and a reset pin falls a set number of cycles later.
  task automatic crossing_core_reset(input int offset, input bit write);
    logic [31:0] old_value;
    logic [31:0] data;
    realtime rise_time;
    bit dropped;
    old_value = 32'h155 + 32'(offset);
    reg_write(ADDR_COLUMNS, old_value);
    @(posedge cfg_clk);
    fork
      begin
        if (write) reg_write(ADDR_COLUMNS, 32'h2AA);
        else reg_read(ADDR_COLUMNS, data);
        dropped = host_dropped;
      end
      begin
        #(offset * clk_period + 0.3 * clk_period);
        core_reset_pulse(core_reset_minimum());
        rise_time = $realtime;
      end
    join
    if (dropped) fail("core-side request dropped by a core reset");
    wait_open();
    if (host_ack_time > rise_time) begin
      if (!write && data !== 32'h1)
        fail($sformatf("read across a core reset at offset %0d gave %08h, expected the reset value", offset, data));
      reg_expect(ADDR_COLUMNS, write ? 32'h2AA : 32'h1, $sformatf("COLUMNS after a request across a core reset, offset %0d", offset));
    end else begin
      if (!write && data !== old_value)
        fail($sformatf("read done before a core reset at offset %0d gave %08h, expected %08h", offset, data, old_value));
      reg_expect(ADDR_COLUMNS, 32'h1, $sformatf("COLUMNS after a core reset at offset %0d", offset));
    end
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset in the crossing");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset in the crossing");
  endtask

  task automatic crossing_cfg_reset(input int offset, input bit write, input bit both);
    logic [31:0] old_value;
    logic [31:0] data;
    bit dropped;
    old_value = 32'h0AB + 32'(offset);
    reg_write(ADDR_CONTROL, 32'h1);
    reg_write(ADDR_COLUMNS, old_value);
    columns_shadow = int'(old_value);
    write_height(9, 32'h0123_4567 + 32'(offset));
    @(posedge cfg_clk);
    fork
      begin
        if (write) reg_write(ADDR_COLUMNS, 32'h3C3);
        else reg_read(ADDR_COLUMNS, data);
        dropped = host_dropped;
      end
      begin
        #(offset * cfg_period + 0.3 * cfg_period);
        if (both) both_reset_pulse(0.05, cfg_reset_minimum(), 0.0);
        else cfg_reset_pulse(cfg_reset_minimum());
      end
    join
    id_first_after_release($sformatf("ID first after a configuration reset at offset %0d", offset));
    wait_open();
    if (both) begin
      check_core_defaults("both resets in the crossing");
      return;
    end
    if (!dropped && !write && data !== old_value)
      fail($sformatf("read before a configuration reset gave %08h, expected %08h", data, old_value));
    reg_read(ADDR_COLUMNS, data);
    if (dropped ? (data !== old_value && !(write && data === 32'h3C3)) : (data !== (write ? 32'h3C3 : old_value)))
      fail($sformatf("COLUMNS %08h after a configuration reset at offset %0d, request %s%s",
                     data, offset, write ? "write of 000003c3" : "read", dropped ? " dropped" : " acknowledged"));
    columns_shadow = int'(data);
    reg_expect(ADDR_HEIGHTS + 16'd36, 32'h0123_4567 + 32'(offset), "height after a configuration reset in the crossing");
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after a configuration reset in the crossing");
    check_status("STATUS after a configuration reset in the crossing");
    reg_write(ADDR_COLUMNS, 32'h2F0 + 32'(offset));
    reg_expect(ADDR_COLUMNS, 32'h2F0 + 32'(offset), "COLUMNS written after a configuration reset");
  endtask

  // The core half of the crossing runs from clk edge 5 after cfg_rst_n rises. At the specified periods no
  // request reaches it that early, so clk is slowed to 20 ns here. A read raised at the release is then
  // taken at edge 5 at the soonest, the answer rises at edge 7, and reg_ack follows three cfg_clk edges
  // later. The release falls into_cycle after a clk edge, in the high or the low phase.
  task automatic crossing_slow_core(input realtime into_cycle);
    realtime nominal;
    longint edge_7_cfg;
    logic [31:0] data;
    nominal = clk_period;
    clk_period = 20.0;
    repeat (4) @(posedge clk);
    step_clear_of_edges();
    cfg_rst_n = 1'b0;
    reset_events++;
    #(cfg_reset_minimum());
    @(posedge clk);
    #(into_cycle);
    step_clear_of_edges();
    cfg_rst_n = 1'b1;
    last_release_time = $realtime;
    fork
      reg_read(ADDR_COLUMNS, data);
      begin
        repeat (7) @(posedge clk);
        #0.01;
        edge_7_cfg = cfg_edge_count;
      end
    join
    if (host_dropped) fail("COLUMNS read at the release of cfg_rst_n dropped");
    else if (data !== 32'(columns_shadow))
      fail($sformatf("COLUMNS read at the release of cfg_rst_n gave %08h, expected %08h", data, columns_shadow));
    $display("crossing: with a %0.1f ns clk, reg_ack came %0d cfg_clk edges after clk edge 7 of the release",
             clk_period, host_ack_cfg_edge - edge_7_cfg);
    if (host_ack_cfg_edge - edge_7_cfg < 3)
      fail($sformatf("read at the release of cfg_rst_n acknowledged %0d cfg_clk edges after clk edge 7, expected 3 or more",
                     host_ack_cfg_edge - edge_7_cfg));
    clk_period = nominal;
    repeat (4) @(posedge clk);
    wait_open();
  endtask

  task automatic test_crossing();
    longint start;
    int core_span;
    int cfg_span;
    logic [31:0] data;
    set_budget(80000.0);

    crossing_slow_core(2.0);
    crossing_slow_core(12.0);

    @(posedge cfg_clk);
    start = clk_cycle;
    reg_read(ADDR_COLUMNS, data);
    core_span = int'(clk_cycle - start) + 2;
    cfg_span = host_edges + 1;
    $display("crossing: a core-side read takes %0d cfg_clk edges, %0d clk cycles", host_edges, core_span - 2);

    for (int offset = 0; offset <= core_span; offset++) begin
      crossing_core_reset(offset, offset % 2);
      crossing_core_reset(offset, !(offset % 2));
    end
    for (int offset = 0; offset <= cfg_span; offset++) begin
      crossing_cfg_reset(offset, offset % 2, 0);
      crossing_cfg_reset(offset, !(offset % 2), 0);
      crossing_cfg_reset(offset, offset % 2, 1);
    end

    load_cases("tests/cases/random.hex");
    take_record(0);
    program_round();
    reg_write(ADDR_CONTROL, 32'h1);
    send_round();
    wait_idle("round after the crossing loops");
    check_status("round after the crossing loops");
  endtask

  // TEST: PACKET RESET
  // The rest of a packet cut by a core reset forms a packet of its own and is discarded for its length.
  task automatic test_packet_reset();
    int cut [2];
    set_budget(50000.0);
    load_cases("tests/cases/random.hex");
    take_record(1);
    shorten_round(30);
    cut[0] = 10 + random_below(30);
    cut[1] = CHALLENGE_BEATS + 5 + random_below(round_columns - 10);
    for (int i = 0; i < 2; i++) begin
      program_round();
      reg_write(ADDR_CONTROL, 32'h1);
      build_packet();
      fork
        send_packet();
        begin
          wait (packet_position >= cut[i]);
          core_reset_pulse(core_reset_minimum());
          packet_good = 0;
          check_core_defaults("packet reset");
          program_round();
          reg_write(ADDR_CONTROL, 32'h1);
        end
      join
      discards_since_reset++;
      expect_length_error = 1;
      repeat (100) @(posedge clk);
      check_status("rest of a packet after a core reset");
      send_round();
      wait_idle("good packet after the rest");
      check_status("good packet after the rest");
    end
  endtask

  // TEST SELECTION
  // Each test runs in a process of its own, which keeps the compiled bench small.
  bit test_started = 0;
  bit test_done = 0;
  bit test_known = 0;

  initial begin wait (test_started); if (test_name == "workload") begin test_known = 1; test_workload(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "random") begin test_known = 1; test_random(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "edge") begin test_known = 1; test_edge(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "large") begin test_known = 1; test_large(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "backpressure") begin test_known = 1; test_backpressure(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "registers") begin test_known = 1; test_registers(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "resets") begin test_known = 1; test_resets(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "crossing") begin test_known = 1; test_crossing(); test_done = 1; end end
  initial begin wait (test_started); if (test_name == "packet_reset") begin test_known = 1; test_packet_reset(); test_done = 1; end end
  initial begin
    wait (test_started);
    #1;
    if (!test_known) test_done = 1;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int y = 0; y < MAX_COLUMNS; y++) begin
      height_known[y] = 0;
      height_shadow[y] = '0;
    end
    stream_idle();
    set_budget(100000.0);
    power_on_reset();
    $display("BENCH [%s] seed %0d, clk period %0.3f ns, out of reset at %0.3f ns, %0d lanes, pair %0d cycles",
             test_name, seed, clk_period, $realtime, LANES, SPEC_PAIR_CYCLES);
    if (SPEC_PAIR_CYCLES == 0) fail($sformatf("LANES = %0d is not a legal lane count", LANES));

    test_started = 1;
    wait (test_done);
    if (!test_known) fail($sformatf("unknown test %s", test_name));

    repeat (200) @(posedge clk);
    if (expected_sums.size() != 0) fail($sformatf("%0d round sums never came", expected_sums.size()));
    if (core_resets_seen == 0) fail("no core reset was seen");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  end

endmodule
