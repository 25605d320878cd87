source flow/jsa_tile/setup.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl

read_db $build_dir/clock.odb
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/groute_congestion.rpt

# REPAIR
# Hold is padded at FF to a margin, because flat timing reads hold inside a block a few
# picoseconds worse than the block alone.
set hold_margin 10
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# POWER RECOVERY
# The repairs above size cells for slack that most paths leave unused once they are done. That
# slack goes back to area and power here, and the routed repair restores the setup margin where
# the wires need it.
repair_timing -recover_power 100
detailed_placement
check_stage {VDD VSS}
global_route -congestion_report_file $build_dir/groute_congestion.rpt

# TIMING
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build_dir/groute_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/groute_hold.rpt
report_stage groute $build_dir/groute.summary

write_db $build_dir/groute.odb
