proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set platform $::env(PLATFORM_DIR)
set def $::env(POWER_DEF)
set spef $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set table_file $::env(POWER_TABLE)
set flop_file [env_or POWER_FLOP_TABLE ""]
set sdc [env_or POWER_SDC constraints/jsa_tile.sdc]

# LIBRARIES AND LAYOUT
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT SLVT} {
    set found [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
    if {[llength $found] != 1} { error "expected one TT library for $group $flavour, found: $found" }
    read_liberty [lindex $found 0]
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $def

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) TT
set ::clock_tree_built 1
read_sdc $sdc

# ACTIVITY
if {![string match *.saif $activity]} {
  read_vcd -scope $scope $activity
} else {
  read_saif -scope $scope $activity

  # A gate-level SAIF can hold the scope's nets without the cells' pins, and read_saif then finds
  # only the ports. Each net's counts are given to every pin on it, as toggles per second and the
  # share of known time at 1.
  set saif [open $activity r]
  set depth 0
  set in_net 0
  set nets {}
  set scale 1e-12
  set scope_depth [llength [split $scope /]]
  while {[gets $saif line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> number unit]} {
      set scale [expr {$number * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    } elseif {[regexp {^\(DURATION\s+([\d.]+)\)} $line -> duration]} {
      set seconds [expr {$duration * $scale}]
    } elseif {[string match "(INSTANCE *" $line]} {
      incr depth
    } elseif {$line eq ")"} {
      if {$in_net} { set in_net 0 } else { incr depth -1 }
    } elseif {$line eq "(NET"} {
      set in_net 1
    } elseif {$in_net && $depth == $scope_depth && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)} $line -> name low high toggles]} {
      dict set nets [string map {\\ {}} $name] [list $toggles $low $high]
    }
  }
  close $saif

  set annotated 0
  foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $nets $name]} continue
    lassign [dict get $nets $name] toggles low high
    set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.0}]
    foreach pin [get_pins -quiet -of_objects $net] {
      sta::set_power_pin_activity $pin [expr {$toggles / $seconds}] $duty
      incr annotated
    }
  }
  puts "activity: [dict size $nets] nets in $activity over $seconds s, $annotated pins annotated from them"
}

# Pins left without an annotation get the timer's propagated guess, so they are counted.
set user_pins 0
set other_pins 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  if {[lindex [get_property $pin activity] 2] eq "user"} { incr user_pins } else { incr other_pins }
}
puts "activity: $user_pins pins annotated, $other_pins not"

report_power

# INSTANCE TABLE
proc write_table {file instances} {
  set table [open $file w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set sums {0.0 0.0 0.0 0.0}
  foreach inst $instances {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
    set sums [lmap sum $sums value $power { expr {$sum + $value} }]
  }
  close $table
  return $sums
}

set leaves [sta::network_leaf_instances]
set sums [write_table $table_file $leaves]
puts [format "power total: internal %.4f mW, switching %.4f mW, leakage %.4f mW, total %.4f mW" \
  {*}[lmap value $sums { expr {$value * 1e3} }]]

# FLOP CLOCK PINS
# With every flop's data, scan and output pins at zero activity, a flop's internal power is what
# its clock pin alone draws.
if {$flop_file ne ""} {
  set flops {}
  foreach inst $leaves {
    if {[string match SDF* [get_property $inst ref_name]] || [string match DFF* [get_property $inst ref_name]]} {
      lappend flops $inst
    }
  }
  # Every duty is read before the first change, since a read after a change propagates the
  # activities of the whole tile again.
  set quiet {}
  foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      if {[get_property $pin lib_pin_name] eq "CLK"} continue
      lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
  }
  foreach {pin duty} $quiet {
    sta::set_power_pin_activity $pin 0 $duty
  }
  set sums [write_table $flop_file $flops]
  puts [format "flops with quiet data: %d flops, internal %.4f mW, switching %.4f mW, leakage %.4f mW" \
    [llength $flops] {*}[lrange [lmap value $sums { expr {$value * 1e3} }] 0 2]]
}
