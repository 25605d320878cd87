// Register port on the configuration clock, with the ID register and the cfg half of the crossing.
module jsa_reg_port
  import jsa_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        reset_n,
  input  logic        crossing_reset_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,                  // level to the core side
  output logic        request_write,
  output logic [13:0] request_word,             // byte address bits 15:2
  output logic [31:0] request_data,
  input  logic        answer,                   // level from the core side
  input  logic [31:0] answer_data
);

  localparam logic [31:0] ID_VALUE = {ID_CODE, 8'(TILES), 8'(LANES)};

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LOCAL,                                 // answered here in the next cycle
    PORT_REMOTE                                 // waiting for the core side
  } port_state_t;

  port_state_t state;
  logic        take;
  logic        remote;
  logic        id_selected;
  logic        answer_seen;
  logic        issue;
  logic        complete;

  // ADDRESS DECODE
  // The two low address bits are not decoded.
  logic unused_byte_select;

  assign unused_byte_select = ^reg_addr[1:0];
  assign remote = (reg_addr[15:2] == ADDR_CONTROL[15:2]) |
                  (reg_addr[15:2] == ADDR_STATUS[15:2]) |
                  (reg_addr[15:2] == ADDR_COLUMNS[15:2]) |
                  (reg_addr[15:12] == ADDR_HEIGHTS[15:12]);

  // REQUEST CAPTURE
  // The edge at which the host sees reg_ack high never takes a request.
  assign take = (state == PORT_IDLE) & reg_req & ~reg_ack;

  always_ff @(posedge cfg_clk) begin
    if (take) begin
      request_write <= reg_we;
      request_word <= reg_addr[15:2];
      request_data <= reg_wdata;
      id_selected <= (reg_addr[15:2] == ADDR_ID[15:2]);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      state <= PORT_IDLE;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (take) begin
            state <= remote ? PORT_REMOTE : PORT_LOCAL;
          end
        end
        PORT_LOCAL: begin
          state <= PORT_IDLE;
        end
        PORT_REMOTE: begin
          if (complete) begin
            state <= PORT_IDLE;
          end
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // REQUEST CROSSING
  // Four-phase levels: request rises only once the answer is seen low, and the request
  // completes when the answer is seen high. A reset of either domain can only pull both levels
  // low, so it never completes a request. A request that meets a core reset is issued again.
  jsa_sync u_answer_sync (
    .clk      (cfg_clk),
    .data_in  (answer),
    .data_out (answer_seen)
  );

  assign issue = (state == PORT_REMOTE) & ~request & ~answer_seen & crossing_reset_n;
  assign complete = (state == PORT_REMOTE) & request & answer_seen & crossing_reset_n;

  always_ff @(posedge cfg_clk) begin
    if (!crossing_reset_n) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  // ANSWER TO THE HOST
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= (state == PORT_LOCAL) | complete;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      reg_rdata <= '0;
    end else if (state == PORT_LOCAL) begin
      reg_rdata <= (id_selected & ~request_write) ? ID_VALUE : '0;
    end else if (complete) begin
      reg_rdata <= answer_data;
    end
  end

endmodule
