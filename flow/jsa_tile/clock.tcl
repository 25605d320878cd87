source flow/jsa_tile/setup.tcl
source flow/lib/scan.tcl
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

# SCAN CHAINS BY THE TREE
# The chains stitched by height at placement crossed between branches of the tree, and hold repair
# padded 1,080 scan inputs with 1,170 buffers in release 1.1, which switch with their flops in
# function too. The chains now follow the tree, each a consecutive stretch of one order and as
# long as before. A stretch may start and end anywhere in the tile, well within the scan ports'
# budgets.
estimate_parasitics -placement
set chain_names {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend chain_names $chain }
set ordered [tree_chain_order [[ord::get_db_block] findNet clk] [scan_flops] "scan_in\[0\]" \
  "scan_out\[[expr {$scan_chains - 1}]\]" $scan_window]
restitch_scan_chains [split_scan_flops $ordered $chain_names] $build_dir/scan_chains.txt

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
