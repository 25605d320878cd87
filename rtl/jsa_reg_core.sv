// Core half of the register crossing with CONTROL, STATUS, COLUMNS and the heights access.
module jsa_reg_core
  import jsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  crossing_reset_n,
  input  logic                  request,                  // level from the cfg side
  input  logic                  request_write,
  input  logic [13:0]           request_word,
  input  logic [31:0]           request_data,
  output logic                  answer,                   // level to the cfg side
  output logic [31:0]           answer_data,
  output logic                  enable,
  output logic [10:0]           columns,
  input  logic                  busy,
  input  logic                  length_error_event,
  input  logic                  value_error_event,
  input  logic                  discard_event,
  input  logic                  sum_event,
  output logic                  height_request,           // held until granted
  output logic                  height_write,
  output logic [9:0]            height_index,
  output logic [HEIGHT_W-1:0]   height_data,
  input  logic                  height_grant,
  input  logic [3:0][31:0]      height_read_data
);

  localparam logic [31:0] HEIGHT_LIMIT = 32'(1) << INDEX_BITS;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_HEIGHT,                                // waiting for a free heights SRAM cycle
    CORE_HEIGHT_WAIT,
    CORE_HEIGHT_READ,
    CORE_ANSWER,
    CORE_DONE                                   // answer high until the request falls
  } core_state_t;

  core_state_t state;
  logic        request_seen;
  logic        access_write;
  logic [13:0] access_word;
  logic [31:0] access_data;

  // REQUEST CROSSING
  jsa_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // The request fields have been stable since before the request rose.
  always_ff @(posedge clk) begin
    if (!crossing_reset_n) begin
      access_write <= 1'b0;
      access_word <= '0;
    end else if (state == CORE_IDLE && request_seen) begin
      access_write <= request_write;
      access_word <= request_word;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CORE_IDLE && request_seen) begin
      access_data <= request_data;
    end
  end

  // DECODE
  logic control_selected;
  logic status_selected;
  logic columns_selected;
  logic heights_selected;
  logic columns_refused;
  logic height_refused;
  logic control_write;
  logic status_write;
  logic columns_write;
  logic refuse;

  assign control_selected = (access_word == ADDR_CONTROL[15:2]);
  assign status_selected = (access_word == ADDR_STATUS[15:2]);
  assign columns_selected = (access_word == ADDR_COLUMNS[15:2]);
  assign heights_selected = (access_word[13:10] == ADDR_HEIGHTS[15:12]);

  assign columns_refused = busy | (access_data == '0) | (access_data > 32'(MAX_COLUMNS));
  assign height_refused = busy | (access_data > HEIGHT_LIMIT);

  assign control_write = (state == CORE_ACCESS) & access_write & control_selected;
  assign status_write = (state == CORE_ACCESS) & access_write & status_selected;
  assign columns_write = (state == CORE_ACCESS) & access_write & columns_selected & ~columns_refused;
  assign refuse = (state == CORE_ACCESS) & access_write &
                  ((columns_selected & columns_refused) | (heights_selected & height_refused));

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!crossing_reset_n) begin
      state <= CORE_IDLE;
    end else begin
      case (state)
        CORE_IDLE: begin
          if (request_seen) begin
            state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (heights_selected && !(access_write && height_refused)) begin
            state <= CORE_HEIGHT;
          end else begin
            state <= CORE_ANSWER;
          end
        end
        CORE_HEIGHT: begin
          if (height_grant) begin
            state <= access_write ? CORE_ANSWER : CORE_HEIGHT_WAIT;
          end
        end
        CORE_HEIGHT_WAIT: begin
          state <= CORE_HEIGHT_READ;
        end
        CORE_HEIGHT_READ: begin
          state <= CORE_ANSWER;
        end
        CORE_ANSWER: begin
          state <= CORE_DONE;
        end
        CORE_DONE: begin
          if (!request_seen) begin
            state <= CORE_IDLE;
          end
        end
        default: begin
          state <= CORE_IDLE;
        end
      endcase
    end
  end

  // The answer rises a cycle after its data is written, and falls once the request is seen low.
  always_ff @(posedge clk) begin
    if (!crossing_reset_n) begin
      answer <= 1'b0;
    end else if (state == CORE_ANSWER) begin
      answer <= 1'b1;
    end else if (state == CORE_DONE && !request_seen) begin
      answer <= 1'b0;
    end
  end

  // HEIGHTS ACCESS
  assign height_request = (state == CORE_HEIGHT);
  assign height_write = access_write;
  assign height_index = access_word[9:0];
  assign height_data = access_data[HEIGHT_W-1:0];

  // REGISTERS
  logic length_error;
  logic value_error;
  logic refused;
  logic [7:0] sums;
  logic [7:0] discards;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
    end else if (control_write) begin
      enable <= access_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      columns <= 11'd1;
    end else if (columns_write) begin
      columns <= access_data[10:0];
    end
  end

  // Events of the same cycle win over a clear.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      length_error <= 1'b0;
      value_error <= 1'b0;
      refused <= 1'b0;
    end else begin
      length_error <= length_error_event | (length_error & ~(status_write & access_data[1]));
      value_error <= value_error_event | (value_error & ~(status_write & access_data[2]));
      refused <= refuse | (refused & ~(status_write & access_data[3]));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sums <= '0;
      discards <= '0;
    end else begin
      sums <= sums + 8'(sum_event);
      discards <= discards + 8'(discard_event);
    end
  end

  // READ DATA
  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    if (control_selected) begin
      register_data = {31'b0, enable};
    end else if (status_selected) begin
      register_data = {8'b0, discards, sums, 4'b0, refused, value_error, length_error, busy};
    end else if (columns_selected) begin
      register_data = {21'b0, columns};
    end
  end

  always_ff @(posedge clk) begin
    if (state == CORE_ACCESS) begin
      answer_data <= access_write ? '0 : register_data;
    end else if (state == CORE_HEIGHT_READ) begin
      answer_data <= {{(32 - HEIGHT_W){1'b0}}, height_read_data[access_word[1:0]][HEIGHT_W-1:0]};
    end
  end

endmodule
