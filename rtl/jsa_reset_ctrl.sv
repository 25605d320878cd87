// Reset synchronisers of both clock domains and the registered reset tree to the tiles.
module jsa_reset_ctrl
  import jsa_pkg::*;
(
  input  logic                    clk,
  input  logic                    cfg_clk,
  input  logic                    core_rst_n,
  input  logic                    cfg_rst_n,
  input  logic                    test_mode,
  output logic                    core_reset_n,             // clk domain, synchronous
  output logic                    core_crossing_reset_n,    // clk domain, either reset
  output logic                    cfg_reset_n,              // cfg_clk domain, synchronous
  output logic                    cfg_crossing_reset_n,     // cfg_clk domain, either reset
  output logic                    strip_reset_n,            // west strip copy for the operand bus
  output logic                    east_reset_n,             // east strip copy, one edge after core_reset_n
  output logic [TILE_COLUMNS-1:0] tile_reset_n              // one per tile column, in the channel
);

  // CORE RESET IN THE CORE DOMAIN
  logic core_released;

  jsa_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_released)
  );

  jsa_sync u_core_reset_stages (
    .clk      (clk),
    .data_in  (core_released),
    .data_out (core_reset_n)
  );

  // CONFIGURATION RESET IN THE CONFIGURATION DOMAIN
  logic cfg_released;

  jsa_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (cfg_released)
  );

  jsa_sync u_cfg_reset_stages (
    .clk      (cfg_clk),
    .data_in  (cfg_released),
    .data_out (cfg_reset_n)
  );

  // CONFIGURATION RESET IN THE CORE DOMAIN
  logic cfg_released_in_core;
  logic cfg_reset_in_core_n;

  jsa_reset_sync u_cfg_into_core_sync (
    .clk        (clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (cfg_released_in_core)
  );

  jsa_sync u_cfg_into_core_stages (
    .clk      (clk),
    .data_in  (cfg_released_in_core),
    .data_out (cfg_reset_in_core_n)
  );

  // CORE RESET IN THE CONFIGURATION DOMAIN
  logic core_released_in_cfg;
  logic core_reset_in_cfg_n;

  jsa_reset_sync u_core_into_cfg_sync (
    .clk        (cfg_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_released_in_cfg)
  );

  jsa_sync u_core_into_cfg_stages (
    .clk      (cfg_clk),
    .data_in  (core_released_in_cfg),
    .data_out (core_reset_in_cfg_n)
  );

  // REQUEST CROSSING
  // Both halves of the register crossing return to idle on either reset.
  assign core_crossing_reset_n = core_reset_n & cfg_reset_in_core_n;
  assign cfg_crossing_reset_n = cfg_reset_n & core_reset_in_cfg_n;

  // RESET TREE
  always_ff @(posedge clk) begin
    strip_reset_n <= core_reset_n;
  end

  // The east strip sits a die's width away from the synchroniser, so it takes its own copy, placed
  // there, rather than the core reset net itself.
  always_ff @(posedge clk) begin
    east_reset_n <= core_reset_n;
  end

  always_ff @(posedge clk) begin
    tile_reset_n <= {TILE_COLUMNS{strip_reset_n}};
  end

endmodule
