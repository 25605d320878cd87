// Walk state words of both slots, active column operands and the shadow pair.
module jsa_tile_state
  import jsa_pkg::*;
#(
  localparam int STATE_BANKS = 3,
  localparam int FIELDS = STATE_BANKS * 4 * 4
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic [EXT_W-1:0]                   op_data,
  input  logic [1:0]                         shadow_height_write,
  input  logic [1:0]                         shadow_value_write,
  input  logic                               pair_start,
  input  logic [LANES-1:0][FIELDS-1:0]       read_select,   // one-hot {bank, state, coefficient}
  input  logic [LANES-1:0]                   read_one,
  output logic [LANES-1:0][COEF_W-1:0]       read_coefficient,
  input  logic [LANES-1:0][FIELDS-1:0]       init_select,
  output logic [LANES-1:0][COEF_W-1:0]       init_state,
  input  logic [FIELDS-1:0]                  state_write,
  input  logic [3:0][COEF_W-1:0]             write_data,
  output logic [HEIGHT_W-1:0]                first_start_height,  // slot A of the shadow pair
  output logic [HEIGHT_W-1:0]                first_end_height,
  output logic [1:0][HEIGHT_W-1:0]           start_height,
  output logic [1:0][HEIGHT_W-1:0]           end_height,
  output logic [1:0][EXT_W-1:0]              active_value
);

  // SHADOW PAIR
  logic [1:0][HEIGHT_W-1:0] shadow_start_height;
  logic [1:0][HEIGHT_W-1:0] shadow_end_height;
  logic [1:0][EXT_W-1:0]    shadow_value;

  for (genvar slot = 0; slot < 2; slot++) begin : g_shadow
    logic                height_clk;
    logic                value_clk;
    logic [HEIGHT_W-1:0] start_height_q;
    logic [HEIGHT_W-1:0] end_height_q;
    logic [EXT_W-1:0]    value_q;

    jsa_clock_gate u_height_gate (
      .clk       (clk),
      .enable    (shadow_height_write[slot]),
      .scan_en   (scan_en),
      .gated_clk (height_clk)
    );

    jsa_clock_gate u_value_gate (
      .clk       (clk),
      .enable    (shadow_value_write[slot]),
      .scan_en   (scan_en),
      .gated_clk (value_clk)
    );

    always_ff @(posedge height_clk) begin
      start_height_q <= op_data[32 +: HEIGHT_W];
      end_height_q <= op_data[HEIGHT_W-1:0];
    end

    always_ff @(posedge value_clk) begin
      value_q <= op_data;
    end

    assign shadow_start_height[slot] = start_height_q;
    assign shadow_end_height[slot] = end_height_q;
    assign shadow_value[slot] = value_q;
  end

  assign first_start_height = shadow_start_height[0];
  assign first_end_height = shadow_end_height[0];

  // ACTIVE OPERANDS
  logic active_clk;

  jsa_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (pair_start),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    start_height <= shadow_start_height;
    end_height <= shadow_end_height;
    active_value <= shadow_value;
  end

  // STATE WORDS
  // Three banks rotate over the slot steps: one is written, one is read and one holds the other
  // slot's states. Each 31-bit field has its own gate, written when a lane's result lands.
  logic [COEF_W-1:0] state_word [STATE_BANKS][4][4];

  for (genvar bank = 0; bank < STATE_BANKS; bank++) begin : g_bank
    for (genvar state = 0; state < 4; state++) begin : g_state
      for (genvar coef = 0; coef < 4; coef++) begin : g_coef
        localparam int FIELD = (bank * 4 + state) * 4 + coef;

        logic              field_clk;
        logic [COEF_W-1:0] state_q;

        jsa_clock_gate u_gate (
          .clk       (clk),
          .enable    (state_write[FIELD]),
          .scan_en   (scan_en),
          .gated_clk (field_clk)
        );

        always_ff @(posedge field_clk) begin
          state_q <= write_data[coef];
        end

        assign state_word[bank][state][coef] = state_q;
      end
    end
  end

  // READ PORTS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_coefficient[lane] = {{(COEF_W-1){1'b0}}, read_one[lane]};
      init_state[lane] = '0;
      for (int bank = 0; bank < STATE_BANKS; bank++) begin
        for (int state = 0; state < 4; state++) begin
          for (int coef = 0; coef < 4; coef++) begin
            read_coefficient[lane] |= {COEF_W{read_select[lane][(bank * 4 + state) * 4 + coef]}} & state_word[bank][state][coef];
            init_state[lane] |= {COEF_W{init_select[lane][(bank * 4 + state) * 4 + coef]}} & state_word[bank][state][coef];
          end
        end
      end
    end
  end

endmodule
