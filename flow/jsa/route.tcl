source flow/jsa/setup.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl

read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook repair
set rc_rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rc_rules

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
write_db $build_dir/route.odb

# ROUTED REPAIR
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rc_rules]

# OUTPUTS
# The routed database goes to the ECO stage, which fills and writes the final views.
write_db $build_dir/routed.odb
write_def $build_dir/routed.def
