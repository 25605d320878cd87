source flow/jsa_tile/setup.tcl

# One corner a session, because with several loaded every view takes the slow clock-to-output.
set corner [lindex $corners 0]
set view_dir $build_dir/views
file mkdir $view_dir

# VIEWS
# The views are written without the ports' driving cell, which the top replaces by its own cells.
set ::writing_views 1
set ::clock_tree_built 1
read_db $build_dir/final.odb
read_sdc $sdc_file
read_spef $build_dir/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# CLOCK LATENCY
# The top's clock balance delays each tile by the tile's own latency from its clock pin to its
# latest flop at SS, which a clock gate in the tile lengthens. It is read with the SDC's driving
# cell on the clock pin, whose slew is near the top's at the pin, and counts from the pin.
if {$corner eq "SS"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  set pin_arrival [get_property [get_ports clk] arrival_max_rise]
  set latest 0.0
  set latest_flop ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_flop [$inst getName]
    }
  }
  set out [open $view_dir/${design}_clock.txt w]
  puts $out [format "latest_flop_ps %.1f" [expr {$latest - $pin_arrival}]]
  puts $out "latest_flop $latest_flop"
  close $out
}
