source flow/jsa_tile/setup.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl

read_db $build_dir/place.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
set ::cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable]
run_hook clock_tree
clock_tree_synthesis {*}$::cts_options

# Port budgets count from the mean clock arrival, which the SDC can place only once the tree stands.
set ::clock_tree_built 1
read_constraints $sdc_file

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold
detailed_placement
check_stage {VDD VSS}

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build_dir/clock_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/clock_hold.rpt
report_clock_skew -digits 1 > $build_dir/clock_skew.rpt
report_stage clock $build_dir/clock.summary

write_db $build_dir/clock.odb
write_def $build_dir/clock.def
write_verilog $build_dir/clock.v
