# INPUTS
# The DEF of an earlier stage (BUFFERS_BEFORE) and the database of a later one (BUFFERS_AFTER) of
# one level. Each buffer of the later one that the earlier one lacks is traced through the new
# buffers around it back to the cell that drives the original net, and on to the cells it loads.
set before_def $::env(BUFFERS_BEFORE)
set after_db $::env(BUFFERS_AFTER)

set known {}
set channel [open $before_def]
set in_components 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
  if {[string match "END COMPONENTS*" $line]} break
  if {$in_components && [regexp {^\s*- (\S+) } $line -> name]} {
    dict set known [string map {\\ {}} $name] 1
  }
}
close $channel
if {![dict size $known]} { error "no components read from $before_def" }

read_db $after_db
set block [ord::get_db_block]

# TRACE
proc is_new_buffer {inst} {
  expr {![dict exists $::known [$inst getName]] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc module_of {name} {
  set first [lindex [split $name /.] 0]
  expr {[regexp {^u_} $first] ? $first : "top"}
}

set groups {}
set sources {}
set examples {}
set masters {}
set clock_buffers 0
set count 0
foreach inst [$block getInsts] {
  if {![is_new_buffer $inst]} continue
  incr count
  dict incr masters [[$inst getMaster] getName]

  # Back through new buffers to the original driver, or a port.
  set net [[$inst findITerm A] getNet]
  set source port
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { set source "port [[lindex [$net getBTerms] 0] getName]"; break }
    if {![is_new_buffer $driver]} { set source [$driver getName]; break }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { incr clock_buffers }

  # On through new buffers to the loads.
  set sinks {}
  set frontier [list [[$inst findITerm Y] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_new_buffer $load]} {
          lappend next [[$load findITerm Y] getNet]
        } else {
          dict set sinks [module_of [$load getName]] 1
          set sink_pin "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] { dict set sinks "port" 1 }
    }
    set frontier $next
  }
  set key "[module_of $source] -> [join [lsort [dict keys $sinks]] {, }]"
  dict incr groups $key
  dict incr sources $source
  if {[info exists sink_pin]} {
    dict lappend examples $key $sink_pin
    unset sink_pin
  }
}

puts "new buffers: $count, of them [set clock_buffers] on clock nets"
dict for {master number} $masters { puts [format "  %-28s %6d" $master $number] }
puts "by the driver's module and the loads' modules:"
foreach {key number} [lsort -integer -decreasing -stride 2 -index 1 $groups] {
  set pins [expr {[dict exists $examples $key] ? [lsort -unique [dict get $examples $key]] : {}}]
  puts [format "  %6d  %s (%d load pins, such as %s)" $number $key [llength $pins] [join [lrange $pins 0 2] {, }]]
}
puts "by the original driver, the twenty with most:"
foreach {source number} [lrange [lsort -integer -decreasing -stride 2 -index 1 $sources] 0 39] {
  set inst [$block findInst $source]
  set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
  puts [format "  %6d  %s %s" $number $source $master]
}
