source flow/jsa/setup.tcl

# One corner a session, because with several loaded every view takes the slow clock-to-output.
set corner [lindex $corners 0]
set view_dir $build_dir/views
file mkdir $view_dir

# VIEWS
# The views are written without the ports' driving cell, which a user's own cells replace.
set ::writing_views 1
set ::clock_tree_built 1
read_db $build_dir/final.odb
read_sdc $sdc_file
read_spef $build_dir/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
