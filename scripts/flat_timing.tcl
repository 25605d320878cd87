source [file join [file dirname [info script]] flat_read.tcl]

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} { fail "no timed path in $label" }
}
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold_${mode}_$corner.rpt
puts [format "flat slack, %s: setup %+.1f ps, hold %+.1f ps" $label $setup $hold]

# PORT REFERENCE
# Midway between the early and the late arrival of the edge at the clock pin of each register of the
# top itself, by full name.
proc top_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] in $::tile_names || [get_property [$pin instance] ref_name] in $::sram_cells} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} continue
    dict set arrivals $name [expr {($early + $late) / 2}]
  }
  return $arrivals
}

set port_failures {}
foreach {clock outside} [list clk $core_outside cfg_clk $cfg_outside] {
  set at [lsearch -exact $outside -reference_pin]
  if {$at < 0} { fail "the SDC gave the $clock budgets no reference pin" }
  set pin [lindex $outside $at+1]
  set reference [get_full_name $pin]
  set arrivals [top_arrivals $clock]
  if {![dict size $arrivals]} { fail "no flop of the top on $clock in $label" }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  if {![dict exists $arrivals $reference]} {
    lappend port_failures "the $clock reference $reference is no flop of the top"
    continue
  }
  puts [format "clock %s, %s: port reference %s at %.1f to %.1f ps, midway %.1f ps, mean of %d top flops %.1f ps" \
    $clock $label $reference [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [dict get $arrivals $reference] [dict size $arrivals] $mean]
}

# PORT PATHS
# The worst path to each endpoint from an input, and to each output.
set channel [open $report_dir/ports_${mode}_$corner.rpt w]
file delete $report_dir/port_paths_${mode}_$corner.rpt
foreach {kind ends} [list input [list -from [all_inputs -no_clocks]] output [list -to [all_outputs]]] {
  set worst {}
  foreach {side check} {max setup min hold} {
    set least {}
    foreach path [find_timing_paths {*}$ends -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set span "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      puts $channel [format "%s %s %+.1f %s" $kind $check $slack $span]
      if {![llength $least] || $slack < [lindex $least 0]} { set least [list $slack $span] }
    }
    if {![llength $least]} { fail "no $check path at an $kind in $label" }
    lappend worst [format "%s %+.1f ps (%s)" $check {*}$least]
    report_checks {*}$ends -path_delay $side -digits 1 >> $report_dir/port_paths_${mode}_$corner.rpt
  }
  puts "flat slack, $label, ${kind}s: [join $worst {, }]"
}
close $channel

if {$setup < 0 || $hold < 0} {
  puts "FLAT TIMING FAILED: negative slack in $label, see $report_dir/setup_${mode}_$corner.rpt and hold_${mode}_$corner.rpt"
  set slack_passed 0
} elseif {[llength $port_failures]} {
  puts "FLAT TIMING FAILED: $label: [join $port_failures {, }]"
  set slack_passed 0
} else {
  puts "FLAT TIMING PASSED: $label"
  set slack_passed 1
}

# CLOCK TREE
set latency_limit 595.0                 ;# ps, clk port to any flop
set skew_limit 100.0                    ;# ps, across the block
set tile_latency_limit 350.0            ;# ps, a tile's clk pin to its flops
set tile_skew_limit 80.0                ;# ps, within a tile

# Late arrival of the rising edge at each flop's clock pin, by full name. Macros and clock gates
# are no flops.
proc flop_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {![regexp {^(S?DF|DFF)} $cell]} continue
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set clock_failures {}
set core [flop_arrivals clk]
set unclocked {}
dict for {pin arrival} $core {
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} { lappend unclocked $pin }
}
if {[dict size $core] == 0 || [llength $unclocked]} {
  fail "[llength $unclocked] of [dict size $core] flops on clk have no clock arrival in $label (first [lindex $unclocked 0])" "CLOCK TREE"
}
lassign [spread [dict values $core]] early late
puts [format "clock clk, %s: port to flop %.1f to %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), %d flops" \
  $label $early $late $latency_limit [expr {$late - $early}] $skew_limit [dict size $core]]
if {$late > $latency_limit} { lappend clock_failures "clk latency [format %.1f $late] ps" }
if {$late - $early > $skew_limit} { lappend clock_failures "clk skew [format %.1f [expr {$late - $early}]] ps" }

# A tile's clock enters at its clk pin. Its arrival there is taken at the first cells inside the
# tile that the pin drives, because a hierarchical pin carries no arrival of its own.
foreach tile $tile_names {
  set entry [lmap pin [clock_entry $tile] { get_property $pin arrival_max_rise }]
  set inside [dict values [dict filter $core key $tile/*]]
  if {![llength $entry] || ![llength $inside]} { fail "no clock entry or no flops found in $tile" "CLOCK TREE" }
  set pin_arrival [tcl::mathfunc::min {*}$entry]
  lassign [spread $inside] early late
  set latency [expr {$late - $pin_arrival}]
  puts [format "clock clk, %s: %s pin at %.1f ps, pin to flop %.1f to %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
    $label $tile $pin_arrival [expr {$early - $pin_arrival}] $latency $tile_latency_limit [expr {$late - $early}] $tile_skew_limit]
  if {$latency > $tile_latency_limit} { lappend clock_failures "$tile latency [format %.1f $latency] ps" }
  if {$late - $early > $tile_skew_limit} { lappend clock_failures "$tile skew [format %.1f [expr {$late - $early}]] ps" }
}

set configuration [flop_arrivals cfg_clk]
if {[dict size $configuration] == 0} { fail "no flop on cfg_clk in $label" "CLOCK TREE" }
dict for {pin arrival} $configuration {
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} { fail "$pin has no cfg_clk arrival in $label" "CLOCK TREE" }
}
set all_flops 0
foreach pin [all_registers -clock_pins] {
  if {[regexp {^(S?DF|DFF)} [get_property [$pin instance] ref_name]]} { incr all_flops }
}
if {$all_flops != [dict size $core] + [dict size $configuration]} {
  fail "$all_flops flops, of which [dict size $core] on clk and [dict size $configuration] on cfg_clk" "CLOCK TREE"
}
lassign [spread [dict values $configuration]] early late
puts [format "clock cfg_clk, %s: port to flop %.1f to %.1f ps, skew %.1f ps, %d flops" \
  $label $early $late [expr {$late - $early}] [dict size $configuration]]

if {[llength $clock_failures]} {
  puts "CLOCK TREE FAILED: $label: [join $clock_failures {, }]"
} else {
  puts "CLOCK TREE PASSED: $label"
}

if {!$slack_passed || [llength $clock_failures]} { exit 1 }
exit 0
