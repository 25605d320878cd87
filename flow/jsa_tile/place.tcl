source flow/jsa_tile/setup.tcl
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
# Flops are shared out by height, chain 0 at the south, each chain as long as the others.
set flops [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }}} [scan_flops]]
set record [open $build_dir/scan_chains_place.txt w]
set total [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set ordered [order_scan_chain [lrange $flops $first $last] $scan_strip]
  set length [stitch_scan_chain $ordered "scan_in\[$chain\]" "scan_out\[$chain\]" $record]
  puts "scan chain $chain: $length flops"
}
close $record

# PORT BUFFERS
buffer_ports -inputs -outputs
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
