source flow/jsa_tile/setup.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/lib/checks.tcl

read_verilog $build_dir/synth.v
link_design $design
read_constraints $sdc_file
source $platform_dir/setRC.tcl

# OUTLINE
# The outline is pinned at release 1.1's, so that a saving in cells shows as lower utilization
# and the top keeps its sites, pins and bumps.
set site_width 0.054
set row_height 0.27
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, synthesised cells %.1f um2 (%.1f%% of the core)" \
  $core_width $core_height $die_width $die_height $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# SCAN FLOPS
set swapped [swap_scan_flops $scan_enable]
puts "scan: $swapped flops swapped"

# POWER GRID
# M1 and M2 rails under the rows, M5 straps as the tile's supply pins. The top reaches the
# straps from M6, so the tile keeps nothing of its own above M5.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# SLICE BANDS
# The core height is cut into 31 bands, one for each bit of a coefficient, bit 0 at the south.
# A band holds that bit of all four coefficients, so the 124-bit words of the operand bus, the
# state and the results, and the 31-bit lane operands, line up across the tile. Each band has four
# slots, one for each coefficient, which place the pins of the 124-bit buses.
set ::band_origin $core_margin
set ::band_height [expr {$core_height / 31.0}]
proc band_edge {band} { expr {$::band_origin + $band * $::band_height} }
proc slot_edge {slot} { expr {$::band_origin + $slot * $::band_height / 4.0} }
proc word_bit_height {bit} {
  set slot [expr {4 * ($bit % 31) + $bit / 31}]
  expr {$::band_origin + ($slot + 0.5) * $::band_height / 4.0}
}

# PINS
# Operand bus on the west edge and results on the east edge, each bit level with its band.
# Control pins sit between slots around the middle, with the clock at the middle of the west edge.
place_bus_pins op_data 124 west $pin_layer word_bit_height
place_bus_pins res_data 124 east $pin_layer word_bit_height
place_edge_pin clk west [slot_edge 62] $pin_layer
set west_controls {
  op_code[0] 61  op_code[1] 60  op_code[2] 59  op_slot 58  op_index[0] 57  op_index[1] 56
  op_select 55  rst_n 63  scan_en 64  test_mode 65
}
foreach {port slot} $west_controls {
  place_edge_pin $port west [slot_edge $slot] $pin_layer
}
place_edge_pin res_valid east [slot_edge 62] $pin_layer

# Chain c runs through the c-th quarter of the tile from the south, so its ports sit mid-quarter.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set slot [expr {int((($chain + 0.5) * 124) / $scan_chains)}]
  place_edge_pin "scan_in\[$chain\]" west [slot_edge $slot] $pin_layer
  place_edge_pin "scan_out\[$chain\]" east [slot_edge $slot] $pin_layer
}

# SLICES
source flow/jsa_tile/slices.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
