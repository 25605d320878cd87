# Reads the constraints and stops on any line that names an object the design lacks.
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  set missing [regexp -all -line -inline {^.*not found.*$} $messages]
  if {[llength $missing]} {
    error "[llength $missing] constraints of $file match nothing: [lindex $missing 0]"
  }
}

# Stops on unconstrained endpoints, unclocked registers, loops, an illegal placement or a supply
# net with parts that no pin or strap joins.
proc check_stage {supply_nets} {
  with_output_to_variable problems {
    check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  if {[string trim $problems] ne ""} {
    puts $problems
    error "the constraints leave parts of the design untimed"
  }
  check_placement
  foreach net $supply_nets {
    check_power_grid -net $net
  }
}
