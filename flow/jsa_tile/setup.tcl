set design jsa_tile
set sdc_file constraints/jsa_tile.sdc
set macro_lefs {}
set macro_libs {}
source flow/lib/setup.tcl

# FLOORPLAN
set core_sites 1236                     ;# 66.744 um
set core_rows 496                       ;# 133.92 um
set core_margin 1.08                    ;# four rows, twenty sites
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set strap_pitch 5.4
set pin_layer M4
set supply_pin_layer M5

# SCAN
set scan_chains 4
set scan_enable scan_en
set scan_window 5.0                      ;# ps at SS, how much later than the latest branch left the next may be clocked
set scan_strip 6.0                      ;# um, width of the strips that a chain snakes through

# PLACEMENT
set place_density 0.66

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5

# CLOCK TREE
# Clock wires are estimated as M5, where the tree routes, rather than at the platform's mean.
# The tree takes SLVT buffers. With the lanes' and control's clock gates it has seven levels, and
# in LVT its latest flop came 224.0 ps after the clock pin, over the tile's budget of 215 ps.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_skew_limit 40                 ;# ps, of the 50 ps that the tile may spend
