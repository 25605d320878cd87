source flow/jsa/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl

read_db $build_dir/floorplan.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Chains never mix clocks. The core flops are shared out from west to east over the core chains,
# each as long as the others.
set core_flops {}
set cfg_flops {}
foreach inst [scan_flops] {
  switch [clock_port_of $inst] {
    clk { lappend core_flops $inst }
    cfg_clk { lappend cfg_flops $inst }
    default { error "scan flop [$inst getName] has no clock port behind it" }
  }
}
set core_flops [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $core_flops]
set record [open $build_dir/scan_chains.txt w]
set total [llength $core_flops]
set count [llength $core_chains]
foreach chain $core_chains index [lsearch -all $core_chains *] {
  set part [lrange $core_flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
  set length [stitch_scan_chain [order_scan_chain $part $scan_strip] "scan_in\[$chain\]" "scan_out\[$chain\]" $record]
  puts "scan chain $chain: $length flops on clk"
}
set length [stitch_scan_chain [order_scan_chain $cfg_flops $scan_strip] "scan_in\[$cfg_chain\]" "scan_out\[$cfg_chain\]" $record]
puts "scan chain $cfg_chain: $length flops on cfg_clk"
close $record
global_placement -incremental -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
check_stage {VDD VSS}

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build_dir/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/place_hold.rpt
report_stage place $build_dir/place.summary

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
