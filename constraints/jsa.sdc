set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 5000
  set cfg_period 5000
  set core_setup 150
  set cfg_setup 150
} else {
  set core_period 943
  set cfg_period 4000
  set core_setup 28.3
  set cfg_setup 120
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup $core_setup [get_clocks clk]
set_clock_uncertainty -setup $cfg_setup [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
if {$mode eq "shift"} {
  # Shift mode holds scan enable and test mode high: every scan flop takes its scan input, the
  # clock gates stay open and the reset synchronisers' clears stay released.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
  # Functional mode holds both low, so every flop captures its functional data.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# The layout leaves both free, so that repair buffers their nets and pads hold on the shift paths.

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have only a typical view, so their own delays carry twice the derate.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# PORT LOADS
set_load 10 [all_outputs]
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# STREAM IN
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 425 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 425 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# STREAM OUT
set stream_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 380 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out
set_input_delay {*}$core_outside -max 380 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# REGISTER PORT
set word_address {}
for {set bit 2} {$bit < 16} {incr bit} {
  lappend word_address "reg_addr\[$bit\]"
}
set register_in [get_ports [concat reg_req reg_we reg_wdata* $word_address]]
set_input_delay {*}$cfg_outside -max 2000 $register_in
set_input_delay {*}$cfg_outside -min 0 $register_in
# The byte selects load nothing, and a delay from the tree's reference pin would make each one an
# endpoint of its own, so they take the plain clock.
set_input_delay -clock cfg_clk -max 2000 [get_ports {reg_addr[0] reg_addr[1]}]
set_input_delay -clock cfg_clk -min 0 [get_ports {reg_addr[0] reg_addr[1]}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_outside -max 2000 $register_out
set_output_delay {*}$cfg_outside -min 0 $register_out

# SCAN
# Chains 0 to 18 shift on clk, chain 19 on cfg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_outside -max 400 [get_ports {scan_in[19]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$cfg_outside -max 400 [get_ports {scan_out[19]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[19]}]
# Only the layout times the scan enable and test mode, which the sign-off modes hold constant. The
# tester changes them at the shift rate, so the layout asks only that they reach every flop and
# tile within a core period of the clock edge at the pin. Counted from the clock's mean arrival,
# as other inputs are, the bound into the cfg_clk flops lost that arrival (564 ps in the larger
# top) to the crossing's bound, which ignores clock latency.
if {$mode eq "layout"} {
  set_input_delay -clock clk 0 [get_ports {scan_en test_mode}]
  # Counted from the pin's edge, hold would ask for the whole clock latency on these nets. They
  # settle long before the shift clock starts, so they have no hold check.
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# RESETS
# core_rst_n and cfg_rst_n are asserted asynchronously and only clear the reset synchronisers and
# close the port handshakes, so their paths are bounded by one core period from the pin.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# Asynchronous reset inputs have no launching clock, so no hold check applies to them.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# clk and cfg_clk are asynchronous. Every crossing is a synchroniser or data held stable behind a
# synchronised toggle, so each direction is bounded by one core period to keep the skew between
# held bits and toggles below a cycle of either clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The same bound from the configuration side into the core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, so it is left out both ways.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# The same for the other direction.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
