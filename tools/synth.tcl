set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count $::env(THREADS)

# LIBRARIES
# LVT is the base flavour and comes first; RVT saves leakage off the late paths and SLVT speeds
# them. Macro views come last, since the first library sets the units.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $::env(MACRO_LIBS) {
  read_liberty $macro
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_LEFS) {
  read_lef $macro
}
source $::env(PLATFORM_DIR)/setRC.tcl

# CELL CHOICE
# DFFHQx4 is the only flop with a Q output and has no scan twin, so it is barred and every flop
# comes out as an LVT DFFHQN, which the layout swaps one for one to SDFH. Scan flops, clock gates
# and latches are instantiated where wanted, never inferred.
# FAx1 is the only full adder and drives weakly: placed, its outputs reached 90 to 145 ps of slew
# and a chain of them cost a third of the accumulator loop, so sums are built from plain gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* DFFHQN*_R DFFHQN*_SL FAx1_*}

# REGISTERS
# Registers keep their names and polarity, also those that are constant or equal from reset on,
# so that the register-by-register checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
link_design $top

# CLOCK GATES
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc

# The layout swaps every DFFHQN for SDFH, whose setup at SS is about 15 ps longer (37 against 23 ps
# at 20 ps slew and 2.5 fF). Paths between registers are lengthened by 2% of the period to leave
# that room, since the constraints keep the uncertainty of the limits.
set_layout_estimate -figures {derate 0.02}

# Port delays count from the mean clock arrival at the registers, so the ports are timed against
# the registers' own clock edge rather than the clock pin ahead of the tree.
foreach clock [all_clocks] {
  set_clock_latency 0 $clock
}

synthesize -stages $out_dir/stages

report_results > $out_dir/synth.summary
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/synth.v
