set design jsa
set sdc_file constraints/jsa.sdc
set tile_views $::env(TILE_VIEWS)
set macro_lefs [list \
  $tile_views/jsa_tile.lef \
  $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $::env(PLATFORM_DIR)/lef/fakeram7_256x32.lef]
set macro_libs [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib]
source flow/lib/setup.tcl

# The tile's view of each corner goes with that corner's cells.
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_option $tile_views/jsa_tile_$corner.lib
}

# FLOORPLAN
set core_margin 1.08
set west_strip 72.0                     ;# SRAMs and control, from the die's west edge
set east_strip 15.0                     ;# reduction tree and stream out
set channel 10.0                        ;# between tiles, and between the array and each strip
set south_margin 24.0                   ;# clock, reset and register port entry
set north_margin 8.0
set sram_halo 2.0
set tile_halo 0.54
set sram_gap 2.16                       ;# between SRAMs of one column
set stream_gap 20.0                     ;# stream in between the SRAMs at mid-height
set hold_width 4.0                      ;# SRAM read hold beside the pins, the pin channel less both halos
set launch_width 8.0                    ;# operand bus launch register at the strip's east edge
set port_buffer_width 3.0               ;# stream input buffers at the west edge
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_side M4
set pin_layer_south M5

# SCAN
# Chains 0 to 15 run through the tile rows in the RTL. The layout stitches the top's own flops
# into chains 16 to 18 on clk and chain 19 on cfg_clk.
set scan_enable scan_en
set scan_strip 12.0                     ;# um, width of the strips that a chain snakes through
set core_chains {16 17 18}
set cfg_chain 19
set scan_window 5.0                      ;# ps at SS, how much later than the latest branch left the next may be clocked

# PLACEMENT
set place_density 0.60

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# CLOCK TREE
# Clock wires are estimated as M7, on which the trunk routes between the tiles. The trunk and the
# register trees take SLVT buffers: the registers' trees set the latest group, to which the tiles
# are delayed, and SLVT cut the trunk's six stages by 33 ps in the larger top.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set trunk_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M7
set clock_skew_limit 60
set max_delay_stages 8
set hold_margin 10
