// Stream in: skid buffer, packet parser, canonical check, value store writes and round buffers.
module jsa_stream_in
  import jsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [127:0]          s_axis_tdata,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic                  s_axis_tlast,
  input  logic                  enable,
  input  logic [10:0]           columns,
  output logic                  busy,
  output logic                  length_error,             // one-cycle events
  output logic                  value_error,
  output logic                  discarded,
  output logic                  challenge_valid,
  output logic [EXT_W-1:0]      challenge_data,
  output logic [5:0]            challenge_beat,
  output logic                  challenge_bank,
  input  logic                  challenge_ready,
  input  logic                  weights_idle,
  output logic                  value_write,
  output logic [1:0]            value_sram,
  output logic [7:0]            value_address,
  output logic [EXT_W-1:0]      value_data,
  output logic [1:0]            round_valid,              // [0] oldest round, [1] the one after it
  output logic [1:0]            round_buffer,
  output logic [1:0][10:0]      round_columns,
  input  logic                  round_done                // oldest round read out, its buffer is free
);

  localparam int BEAT_W = $clog2(CHALLENGE_BEATS + MAX_COLUMNS + 1);
  localparam logic [BEAT_W-1:0] LAST_BEAT = '1;
  localparam int HALF_COLUMNS = MAX_COLUMNS / 2;

  // SKID BUFFER
  // The canonical check is made on the way in and kept as one bit per entry.
  logic [1:0][127:0] entry_data;
  logic [1:0]        entry_last;
  logic [1:0]        entry_bad;
  logic [3:0]        lane_bad;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        fill;
  logic [1:0]        fill_next;
  logic              push;
  logic              pop;

  assign push = s_axis_tvalid & s_axis_tready;
  assign fill_next = fill + {1'b0, push} - {1'b0, pop};

  // Canonical check
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_bad[j] = s_axis_tdata[32*j+31] | ((s_axis_tdata[32*j+24 +: 7] == 7'h7F) & (s_axis_tdata[32*j +: 24] != '0));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= s_axis_tdata;
      entry_last[write_pointer] <= s_axis_tlast;
      entry_bad[write_pointer] <= |lane_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      fill <= fill_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // ROUND BUFFERS
  // A packet of more than half the columns takes both buffers and runs alone, from buffer 0.
  logic [1:0]  in_use;
  logic        buffer_available;
  logic        start_allowed;
  logic        ticket_buffer;
  logic        ticket_both;
  logic [10:0] ticket_columns;
  logic        packet_start;
  logic        packet_buffer;
  logic        packet_both;
  logic [10:0] packet_columns;
  logic        in_packet;
  logic        accepted;
  logic        port_first;
  logic        first_next;
  logic        discard;
  logic [1:0]  round_count;

  assign buffer_available = (columns > 11'(HALF_COLUMNS)) ? (in_use == 2'b00) : (in_use != 2'b11);

  assign start_allowed = enable & weights_idle & buffer_available & (fill == 2'd0) & ~in_packet & ~accepted;

  // The buffer and column count of a packet are fixed in the cycle that opens the port for its
  // first beat, so a change of COLUMNS in between cannot make them disagree.
  always_ff @(posedge clk) begin
    ticket_buffer <= (columns <= 11'(HALF_COLUMNS)) & in_use[0];
    ticket_both <= (columns > 11'(HALF_COLUMNS));
    ticket_columns <= columns;
  end

  assign packet_start = push & port_first;

  always_ff @(posedge clk) begin
    if (packet_start) begin
      packet_buffer <= ticket_buffer;
      packet_both <= ticket_both;
      packet_columns <= ticket_columns;
    end
  end

  // STREAM HANDSHAKE
  // A first beat is only taken into an empty skid buffer with the parser idle.
  assign first_next = push ? s_axis_tlast : port_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_first <= 1'b1;
      s_axis_tready <= 1'b0;
    end else begin
      port_first <= first_next;
      s_axis_tready <= (fill_next != 2'd2) & (~first_next | (start_allowed & ~push));
    end
  end

  // PARSER
  logic [127:0]      head_data;
  logic              head_last;
  logic              head_valid;
  logic [BEAT_W-1:0] beat;
  logic              challenge_phase;
  logic [BEAT_W-1:0] value_index;
  logic              value_in_range;
  logic              lanes_bad;
  logic              value_bad;
  logic              length_bad;
  logic [EXT_W-1:0]  head_packed;

  assign head_data = entry_data[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_valid = (fill != 2'd0);

  assign challenge_phase = (beat < BEAT_W'(CHALLENGE_BEATS));
  assign value_index = beat - BEAT_W'(CHALLENGE_BEATS);
  assign value_in_range = ~challenge_phase & (value_index < BEAT_W'(packet_columns));

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      head_packed[COEF_W*j +: COEF_W] = head_data[32*j +: COEF_W];
    end
  end

  assign lanes_bad = entry_bad[read_pointer];
  assign length_bad = (beat != BEAT_W'(CHALLENGE_BEATS - 1) + BEAT_W'(packet_columns));

  assign challenge_valid = head_valid & challenge_phase;
  assign challenge_data = head_packed;
  assign challenge_beat = beat[5:0];
  assign challenge_bank = packet_buffer;

  assign pop = head_valid & (~challenge_phase | challenge_ready);
  assign discard = pop & head_last & (length_bad | value_bad | lanes_bad);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat <= '0;
      in_packet <= 1'b0;
      value_bad <= 1'b0;
    end else if (pop) begin
      if (head_last) begin
        beat <= '0;
        in_packet <= 1'b0;
        value_bad <= 1'b0;
      end else begin
        beat <= (beat == LAST_BEAT) ? beat : beat + 1'b1;
        in_packet <= 1'b1;
        value_bad <= value_bad | lanes_bad;
      end
    end
  end

  // A good packet becomes a round once its last challenge pair has been written as weights.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted <= 1'b0;
    end else if (pop && head_last && !discard) begin
      accepted <= 1'b1;
    end else if (weights_idle) begin
      accepted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      length_error <= 1'b0;
      value_error <= 1'b0;
      discarded <= 1'b0;
    end else begin
      length_error <= pop & head_last & length_bad;
      value_error <= pop & head_last & (value_bad | lanes_bad);
      discarded <= discard;
    end
  end

  // VALUE STORE WRITE
  // Column y of buffer b is word y mod 256 of SRAM 2b + y / 256.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      value_write <= 1'b0;
      value_sram <= '0;
      value_address <= '0;
    end else begin
      value_write <= pop & value_in_range;
      value_sram <= {value_index[9] | packet_buffer, value_index[8]};
      value_address <= value_index[7:0];
    end
  end

  always_ff @(posedge clk) begin
    value_data <= head_packed;
  end

  // ROUND QUEUE
  logic       round_push;
  logic [1:0] done_buffers;
  logic [1:0] start_buffers;
  logic [1:0] discard_buffers;

  assign round_push = accepted & weights_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_count <= '0;
    end else begin
      round_count <= round_count + {1'b0, round_push} - {1'b0, round_done};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_buffer <= '0;
      round_columns <= '0;
    end else begin
      if (round_done) begin
        round_buffer[0] <= round_buffer[1];
        round_columns[0] <= round_columns[1];
      end
      if (round_push && (round_count - {1'b0, round_done}) == 2'd0) begin
        round_buffer[0] <= packet_buffer;
        round_columns[0] <= packet_columns;
      end
      if (round_push) begin
        round_buffer[1] <= packet_buffer;
        round_columns[1] <= packet_columns;
      end
    end
  end

  assign round_valid = {round_count == 2'd2, round_count != 2'd0};

  // BUFFER OWNERSHIP
  always_comb begin
    start_buffers = '0;
    if (packet_start) begin
      start_buffers = ticket_both ? 2'b11 : (2'b01 << ticket_buffer);
    end
    discard_buffers = '0;
    if (discard) begin
      discard_buffers = packet_both ? 2'b11 : (2'b01 << packet_buffer);
    end
    done_buffers = '0;
    if (round_done) begin
      done_buffers = (round_columns[0] > 11'(HALF_COLUMNS)) ? 2'b11 : (2'b01 << round_buffer[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_use <= '0;
    end else begin
      in_use <= (in_use & ~discard_buffers & ~done_buffers) | start_buffers;
    end
  end

  assign busy = (fill != 2'd0) | in_packet | accepted | (round_count != 2'd0);

endmodule
