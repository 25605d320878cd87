source $::env(LEVEL_SETUP)

# MODE CONSTRAINTS
# The level's SDC of one mode, written back with every budget resolved to a number at SS, so that
# a user reads it without the sign-off command's helpers that place the budgets.
set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
read_sdc $sdc_file
file mkdir $build_dir/views
write_sdc -no_timestamp -digits 3 $build_dir/views/${design}_$mode.sdc
