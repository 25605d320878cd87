source flow/jsa_tile/setup.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl

read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set rc_rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rc_rules

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
write_db $build_dir/route.odb

# ROUTED REPAIR
# The power recovery at global route leaves setup near zero on many paths. Setup is restored to a
# margin here, so that the tile keeps the sign-off's 25 ps after its own extraction.
set setup_margin 30
set hold_margin 10
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rc_rules]

# FILL
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $fill_cells
global_connect
check_stage {VDD VSS}
set markers [detailed_route -check_only -output_drc $build_dir/final_drc.rpt]
puts "router markers after fill: $markers"

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# TIMING
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/final_hold.rpt
report_clock_skew -digits 1 > $build_dir/final_skew.rpt
report_stage final $build_dir/final.summary
