source [file join [file dirname [info script]] flat_read.tcl]

# LATEST FLOPS
# The latest flop of the top's own registers and the latest flop of each tile, by the late arrival
# of the rising edge at SS or FF as loaded.
set trace_dir [setting TRACE_REPORTS build/own_checks/trace]
file mkdir $trace_dir
set latest [dict create top {} tile {}]
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
  if {![regexp {^(S?DF|DFF)} [get_property [$pin instance] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  set kind [expr {[lindex [split [get_full_name $pin] /] 0] in $tile_names ? "tile" : "top"}]
  if {![llength [dict get $latest $kind]] || $arrival > [lindex [dict get $latest $kind] 1]} {
    dict set latest $kind [list $pin $arrival]
  }
}
foreach kind {top tile} {
  if {![llength [dict get $latest $kind]]} {
    puts "trace, $label: no $kind flop"
    continue
  }
  lassign [dict get $latest $kind] pin arrival
  puts [format "trace, %s: latest %s flop %s at %.1f ps" $label $kind [get_full_name $pin] $arrival]
  report_checks -from $pin -path_delay max -format full_clock_expanded -fields {slew capacitance fanout input_pins net} \
    -digits 1 > $trace_dir/latest_${kind}_${mode}_$corner.rpt
}

# TILE PINS
# Each tile pin's arrival, and with the tiles' timing view the clock path of the latest pin, which
# is then a startpoint of its own.
set latest_pin {}
foreach tile $tile_names {
  set entry [lmap pin [clock_entry $tile] { get_property $pin arrival_max_rise }]
  set arrival [tcl::mathfunc::min {*}$entry]
  puts [format "trace, %s: %s clk pin at %.1f ps" $label $tile $arrival]
  if {![llength $latest_pin] || $arrival > [lindex $latest_pin 1]} { set latest_pin [list $tile $arrival] }
}
if {$tile_view ne ""} {
  report_checks -from [get_pins [lindex $latest_pin 0]/clk] -path_delay max -format full_clock_expanded \
    -fields {slew capacitance fanout input_pins net} -digits 1 > $trace_dir/latest_pin_${mode}_$corner.rpt
}

# GROUPS
# Each top flop belongs to the trunk buffer that its clock path leaves last (a tap, a register
# root or a gate net's root); the balance sets each group's mean.
proc trunk_group {pin} {
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {![get_property $candidate is_hierarchical]} { set driver $candidate }
    }
    if {$driver eq ""} { return "port" }
    set inst [get_full_name [$driver instance]]
    if {[regexp {^clk_trunk_(tap|registers|gates)_\d+$} $inst]} { return $inst }
    set cell [get_property [$driver instance] ref_name]
    set input [expr {[string match ICG* $cell] ? "CLK" : "A"}]
    set pin [get_pins -quiet $inst/$input]
    if {![llength $pin]} { return "other" }
  }
}

set members {}
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
  if {![regexp {^(S?DF|DFF)} [get_property [$pin instance] ref_name]]} continue
  if {[lindex [split [get_full_name $pin] /] 0] in $tile_names} continue
  dict lappend members [trunk_group $pin] [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
foreach group [lsort -dictionary [dict keys $members]] {
  set entries [lsort -real -index 0 [dict get $members $group]]
  set values [lmap entry $entries { lindex $entry 0 }]
  puts [format "trace, %s: group %s, %d flops, %.1f to %.1f ps, mean %.1f ps, latest %s" $label $group \
    [llength $values] [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [lindex $entries end 1]]
}

# MORE PATHS
# The latest flop of each group named in TRACE_GROUPS.
foreach group [setting TRACE_GROUPS ""] {
  if {![dict exists $members $group]} { fail "no flop in group $group" "TRACE" }
  set pin [get_pins [lindex [lsort -real -index 0 [dict get $members $group]] end 1]]
  report_checks -from $pin -path_delay max -format full_clock_expanded -fields {slew capacitance fanout input_pins net} \
    -digits 1 > $trace_dir/latest_${group}_${mode}_$corner.rpt
}

# SLACK
# Setup and hold of the loaded corner, as the layout stands in this reading.
puts [format "trace, %s: setup %+.1f ps, hold %+.1f ps" $label \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $trace_dir/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $trace_dir/hold_${mode}_$corner.rpt
