// Round sequencer: pair schedule, weight and operand reads, and the ports of the west strip SRAMs.
module jsa_sequencer
  import jsa_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic [1:0]               round_valid,              // [0] oldest round, [1] the one after it
  input  logic [1:0]               round_buffer,
  input  logic [1:0][10:0]         round_columns,
  output logic                     round_done,
  input  logic                     sum_arrived,              // from the east strip
  input  logic                     sum_sent,                 // a cycle after the handshake
  output logic                     busy,
  input  logic                     height_request,
  input  logic                     height_write,
  input  logic [9:0]               height_index,
  input  logic [HEIGHT_W-1:0]      height_data,
  output logic                     height_grant,
  input  logic                     weight_write,
  input  logic [7:0]               weight_address,
  input  logic [EXT_W-1:0]         weight_data,
  output logic                     weight_grant,
  input  logic                     value_write,
  input  logic [1:0]               value_sram,
  input  logic [7:0]               value_address,
  input  logic [EXT_W-1:0]         value_data,
  output logic [3:0]               heights_enable,
  output logic [3:0]               heights_write,
  output logic [3:0][7:0]          heights_address,
  output logic [31:0]              heights_write_data,
  input  logic [3:0][31:0]         heights_read_data,
  output logic                     weights_enable,
  output logic                     weights_write,
  output logic [7:0]               weights_address,
  output logic [127:0]             weights_write_data,
  input  logic [127:0]             weights_read_data,
  output logic [3:0]               values_enable,
  output logic [3:0]               values_write,
  output logic [3:0][7:0]          values_address,
  output logic [127:0]             values_write_data,
  input  logic [3:0][127:0]        values_read_data,
  output op_code_t                 op_code,
  output logic                     op_slot,
  output logic [1:0]               op_index,
  output logic [EXT_W-1:0]         op_data,
  output logic [TILES-1:0]         op_select
);

  localparam int CYCLE_W = $clog2(PAIR_CYCLES + 1);
  localparam int OFFSET_W = $clog2(STEP_CYCLES);
  localparam int TILE_W = $clog2(TILES);
  localparam int PAIR_W = $clog2(MAX_COLUMNS / (2 * TILES));
  localparam int LOAD_W = TILE_W + 2;           // heights and value for both slots of every tile
  localparam logic [CYCLE_W-1:0] PAIR_END = CYCLE_W'(PAIR_CYCLES);
  localparam logic [OFFSET_W-1:0] STEP_END = OFFSET_W'(STEP_CYCLES - 1);
  localparam logic [OFFSET_W-1:0] WEIGHT_OFFSET = OFFSET_W'(STEP_CYCLES / 2);

  // PAIR SCHEDULE
  // Counted from the cycle that issues OP_START. Every position keeps its distance at the tile pins.
  logic [CYCLE_W-1:0]  pair_cycle;               // saturates at PAIR_CYCLES
  logic [OFFSET_W-1:0] step_offset;
  logic [4:0]          step;
  logic                pair_running;
  logic                start_go;
  logic                read_go;

  assign pair_running = (pair_cycle != PAIR_END);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_cycle <= PAIR_END;
      step_offset <= '0;
      step <= 5'(INDEX_BITS);
    end else if (start_go) begin
      pair_cycle <= CYCLE_W'(1);
      step_offset <= OFFSET_W'(1);
      step <= '0;
    end else if (pair_running) begin
      pair_cycle <= pair_cycle + 1'b1;
      step_offset <= step_offset + 1'b1;
      if (step_offset == STEP_END) begin
        step_offset <= '0;
      end
      if (step_offset == STEP_END && step != 5'(INDEX_BITS)) begin
        step <= step + 1'b1;
      end
    end
  end

  // ROUNDS AND PAIRS
  logic              round_started;             // the oldest round has issued a START
  logic [PAIR_W-1:0] pair_index;
  logic [PAIR_W-1:0] last_pair_index;
  logic              last_pair;
  logic              next_valid;
  logic [PAIR_W-1:0] next_pair;
  logic              next_buffer;
  logic [10:0]       next_columns;
  logic              next_new_round;

  assign last_pair_index = PAIR_W'((round_columns[0] - 1'b1) >> (TILE_W + 1));
  assign last_pair = (pair_index == last_pair_index);

  always_comb begin
    if (!round_started) begin
      next_valid = round_valid[0];
      next_pair = '0;
      next_buffer = round_buffer[0];
      next_columns = round_columns[0];
      next_new_round = 1'b1;
    end else if (!last_pair) begin
      next_valid = 1'b1;
      next_pair = pair_index + 1'b1;
      next_buffer = round_buffer[0];
      next_columns = round_columns[0];
      next_new_round = 1'b0;
    end else begin
      next_valid = round_valid[1];
      next_pair = '0;
      next_buffer = round_buffer[1];
      next_columns = round_columns[1];
      next_new_round = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_started <= 1'b0;
      pair_index <= '0;
    end else if (start_go) begin
      round_started <= 1'b1;
      pair_index <= next_pair;
    end else if (read_go) begin
      round_started <= 1'b0;
    end
  end

  assign round_done = read_go;

  // WEIGHT BURSTS
  // Four weights of bit k + 1 go out in the middle of pair-step k, to tile bank (k + 1) mod 2.
  // Bit 0 of the next pair goes out in pair-step 27, or at once while no pair is running.
  logic       weight_slot;
  logic       burst_for_step;
  logic       burst_for_next;
  logic       burst_active;
  logic [1:0] burst_count;
  logic       burst_bank;                       // weight SRAM bank, the round buffer parity
  logic [4:0] burst_bit;
  logic       next_weighted;                    // bit 0 of the next pair has been sent
  logic [4:0] step_bit;

  assign weight_slot = pair_running & (step < 5'(INDEX_BITS)) & (step_offset == WEIGHT_OFFSET);
  assign step_bit = step + 1'b1;
  assign burst_for_step = weight_slot & (step < 5'(INDEX_BITS - 1));
  assign burst_for_next = next_valid & ~next_weighted &
                          ((weight_slot & (step == 5'(INDEX_BITS - 1))) | (~pair_running & ~burst_active));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      burst_active <= 1'b0;
      burst_count <= '0;
    end else if (burst_for_step || burst_for_next) begin
      burst_active <= 1'b1;
      burst_count <= '0;
    end else if (burst_active) begin
      burst_active <= (burst_count != 2'd3);
      burst_count <= burst_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      burst_bank <= 1'b0;
      burst_bit <= '0;
    end else if (burst_for_step) begin
      burst_bank <= round_buffer[0];
      burst_bit <= step_bit;
    end else if (burst_for_next) begin
      burst_bank <= next_buffer;
      burst_bit <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_weighted <= 1'b0;
    end else if (start_go) begin
      next_weighted <= 1'b0;
    end else if (burst_for_next) begin
      next_weighted <= 1'b1;
    end
  end

  // OPERAND LOADER
  // Heights and value of every column of the next pair, into the tile shadows. Column
  // y = 32 q + 16 s + t goes to tile t, slot s; columns at or above N get zeros.
  logic                loader_start;
  logic                loader_active;
  logic                loader_issue;
  logic [LOAD_W-1:0]   loader_count;
  logic [PAIR_W-1:0]   loader_pair;
  logic                loader_buffer;
  logic [10:0]         loader_columns;
  logic                next_loaded;
  logic                next_settled;            // two cycles after the last load, as the tiles ask
  logic                loader_value;
  logic                loader_slot;
  logic [TILE_W-1:0]   loader_tile;
  logic [9:0]          column;
  logic [9:0]          previous_column;
  logic                column_valid;

  assign loader_start = next_valid & ~next_loaded & ~loader_active & ~start_go;
  assign loader_issue = loader_active & ~burst_active & ~read_go;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loader_active <= 1'b0;
      loader_count <= '0;
    end else if (loader_start) begin
      loader_active <= 1'b1;
      loader_count <= '0;
    end else if (loader_issue) begin
      loader_active <= (loader_count != '1);
      loader_count <= loader_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loader_pair <= '0;
      loader_buffer <= 1'b0;
      loader_columns <= '0;
    end else if (loader_start) begin
      loader_pair <= next_pair;
      loader_buffer <= next_buffer;
      loader_columns <= next_columns;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_loaded <= 1'b0;
      next_settled <= 1'b0;
    end else if (start_go) begin
      next_loaded <= 1'b0;
      next_settled <= 1'b0;
    end else begin
      next_loaded <= next_loaded | (loader_issue & (loader_count == '1));
      next_settled <= next_loaded;
    end
  end

  assign loader_value = loader_count[0];
  assign loader_tile = loader_count[TILE_W:1];
  assign loader_slot = loader_count[TILE_W+1];
  assign column = {loader_pair, loader_slot, loader_tile};
  assign previous_column = column - 1'b1;
  assign column_valid = ({1'b0, column} < loader_columns);

  // START AND READ
  // The tile sum is read once the last pair of a round has finished, while the stream out has
  // room for the sum. The first START of the next round follows it.
  logic [1:0] outstanding;                      // read out and not yet sent
  logic [1:0] in_flight;                        // read out and not yet in the stream out
  logic       arrival_seen;

  assign read_go = round_started & last_pair & ~pair_running & ~burst_active & (outstanding != 2'd2);
  assign start_go = next_valid & next_settled & next_weighted & ~pair_running & ~burst_active &
                    ~(round_started & next_new_round);

  // Both events cross the die from the east strip, and each passes a flop before it is counted:
  // sum_sent in the stream out, the arrival here. The counts free their slots a cycle late, which
  // only errs on the safe side.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_seen <= 1'b0;
    end else begin
      arrival_seen <= sum_arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
      in_flight <= '0;
    end else begin
      outstanding <= outstanding + {1'b0, read_go} - {1'b0, sum_sent};
      in_flight <= in_flight + {1'b0, read_go} - {1'b0, arrival_seen};
    end
  end

  assign busy = (in_flight != 2'd0);

  // HEIGHTS SRAMS
  // t(y) sits in SRAM y mod 4 at word y / 4, so t(y - 1) and t(y) are read in one cycle. The
  // register side gets the cycles that the loader leaves free.
  logic loader_heights;

  assign loader_heights = loader_issue & ~loader_value;
  assign height_grant = height_request & ~loader_heights;

  always_comb begin
    heights_enable = '0;
    heights_write = '0;
    heights_address = '0;
    if (loader_heights) begin
      if (column_valid) begin
        heights_enable[column[1:0]] = 1'b1;
        heights_address[column[1:0]] = column[9:2];
        if (column != '0) begin
          heights_enable[previous_column[1:0]] = 1'b1;
          heights_address[previous_column[1:0]] = previous_column[9:2];
        end
      end
    end else if (height_request) begin
      heights_enable[height_index[1:0]] = 1'b1;
      heights_write[height_index[1:0]] = height_write;
      heights_address[height_index[1:0]] = height_index[9:2];
    end
  end

  assign heights_write_data = {{(32 - HEIGHT_W){1'b0}}, height_data};

  // WEIGHT SRAM
  // Word 128 b + 4 k + {a, b} holds the weight {a, b} of bit k for round buffer b.
  assign weight_grant = weight_write & ~burst_active;
  assign weights_enable = burst_active | weight_write;
  assign weights_write = ~burst_active & weight_write;
  assign weights_address = burst_active ? {burst_bank, burst_bit, burst_count} : weight_address;
  assign weights_write_data = {{(128 - EXT_W){1'b0}}, weight_data};

  // VALUE SRAMS
  // The stream in writes a buffer that no round owns, so its writes never meet a loader read.
  logic       loader_values;
  logic [1:0] column_sram;

  assign loader_values = loader_issue & loader_value & column_valid;
  assign column_sram = {column[9] | loader_buffer, column[8]};

  always_comb begin
    values_enable = '0;
    values_write = '0;
    values_address = '0;
    for (int n = 0; n < 4; n++) begin
      if (value_write && value_sram == 2'(n)) begin
        values_enable[n] = 1'b1;
        values_write[n] = 1'b1;
        values_address[n] = value_address;
      end else if (loader_values && column_sram == 2'(n)) begin
        values_enable[n] = 1'b1;
        values_address[n] = column[7:0];
      end
    end
  end

  assign values_write_data = {{(128 - EXT_W){1'b0}}, value_data};

  // OPERATION PIPELINE
  // An operation is chosen in the cycle of its SRAM reads and meets the read data two cycles later.
  typedef struct packed {
    op_code_t          code;
    logic              slot;
    logic [1:0]        index;
    logic [TILE_W-1:0] tile;
    logic              column_valid;
    logic              first_column;
    logic [1:0]        height_sram;             // t(y)
    logic [1:0]        previous_sram;           // t(y - 1)
    logic [1:0]        value_sram;
  } operation_t;

  operation_t chosen;
  operation_t memory_stage;
  operation_t data_stage;

  always_comb begin
    chosen = '0;
    chosen.code = OP_NOP;
    chosen.tile = loader_tile;
    chosen.column_valid = column_valid;
    chosen.first_column = (column == '0);
    chosen.height_sram = column[1:0];
    chosen.previous_sram = previous_column[1:0];
    chosen.value_sram = column_sram;
    if (burst_active) begin
      chosen.code = OP_WEIGHT;
      chosen.slot = burst_bit[0];
      chosen.index = burst_count;
    end else if (read_go) begin
      chosen.code = OP_READ;
    end else if (start_go) begin
      chosen.code = OP_START;
    end else if (loader_issue) begin
      chosen.code = loader_value ? OP_VALUE : OP_HEIGHTS;
      chosen.slot = loader_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      memory_stage <= '0;
      data_stage <= '0;
    end else begin
      memory_stage <= chosen;
      data_stage <= memory_stage;
    end
  end

  // OPERAND DATA
  logic [HEIGHT_W-1:0] height_end;
  logic [HEIGHT_W-1:0] height_start;
  logic                unused_weight_bits;

  assign unused_weight_bits = ^weights_read_data[127:EXT_W];

  assign height_end = data_stage.column_valid ? heights_read_data[data_stage.height_sram][HEIGHT_W-1:0] : '0;
  assign height_start = (data_stage.column_valid & ~data_stage.first_column) ?
                        heights_read_data[data_stage.previous_sram][HEIGHT_W-1:0] : '0;

  always_comb begin
    op_data = '0;
    case (data_stage.code)
      OP_WEIGHT: op_data = weights_read_data[EXT_W-1:0];
      OP_HEIGHTS: op_data = EXT_W'({height_start, 3'b0, height_end});
      OP_VALUE: op_data = data_stage.column_valid ? values_read_data[data_stage.value_sram][EXT_W-1:0] : '0;
      default: op_data = '0;
    endcase
  end

  assign op_code = data_stage.code;
  assign op_slot = data_stage.slot;
  assign op_index = data_stage.index;

  always_comb begin
    op_select = '0;
    if (data_stage.code == OP_HEIGHTS || data_stage.code == OP_VALUE) begin
      op_select[data_stage.tile] = 1'b1;
    end
  end

endmodule
