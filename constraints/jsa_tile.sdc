set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$mode eq "shift"} {
  create_clock -name clk -period 5000 [get_ports clk]
  set_clock_uncertainty -setup 150 [get_clocks clk]
} else {
  create_clock -name clk -period 943 [get_ports clk]
  set_clock_uncertainty -setup 28.3 [get_clocks clk]
}
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
if {$mode eq "shift"} {
  # Shift mode holds both high, so every flop takes its scan input and the clock gates stay open.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
  # Functional mode holds the scan enable and test mode low. Every flop then captures its functional data.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# The layout leaves both free, so that repair buffers their nets and pads hold on the shift paths.

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT LOADS
set_load 10 [all_outputs]
# Timing views of the tile are written without the driving cell, because the abstract would add
# the driver's delay to every arc that the top already times with its own repeaters.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# OPERAND BUS
# Launched by the retiming register in the channel beside the tile and captured by the pin registers.
set operand_inputs [get_ports {op_code* op_slot op_index* op_data* op_select rst_n}]
set_input_delay {*}$outside -max 600 $operand_inputs
set_input_delay {*}$outside -min 0 $operand_inputs

# RESULTS
# Launched at the east edge and captured in the east strip, up to three tiles away.
set result_outputs [get_ports {res_data* res_valid}]
set_output_delay {*}$outside -max 650 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# SCAN
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# TEST CONTROLS IN LAYOUT
# Only the layout times the scan enable and test mode, which the sign-off modes hold constant.
if {$mode eq "layout"} {
  set_input_delay {*}$outside -max 600 [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}
