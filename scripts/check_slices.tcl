# INPUTS
# A placed or routed DEF and the sites that the slice script wrote. The top's SRAM clock buffers
# are checked against their own sites with another limit, noun and title, and the top's macro LEFs.
set limit 1.5                           ;# um between a sliced register and its site
set noun "sliced registers"
set title SLICE
if {[info exists ::env(CHECK_LIMIT)]} { set limit $::env(CHECK_LIMIT) }
if {[info exists ::env(CHECK_NOUN)]} { set noun $::env(CHECK_NOUN) }
if {[info exists ::env(CHECK_TITLE)]} { set title $::env(CHECK_TITLE) }
if {![string is double -strict $limit]} {
  puts "$title CHECK FAILED: limit $limit is no number"
  exit 1
}
set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(CHECK_LEFS)]} {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sites [open $::env(CHECK_SITES)]
set count 0
set worst 0.0
set far {}
set unread 0
foreach line [split [read $sites] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[catch {llength $line} words] || $words != 3 || ![string is double -strict [lindex $line 1]] \
      || ![string is double -strict [lindex $line 2]]} {
    lappend far "line not understood: $line"
    incr unread
    continue
  }
  lassign $line name x y
  incr count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend far "$name missing"
    continue
  }
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {hypot($placed_x / double($dbu) - $x, $placed_y / double($dbu) - $y)}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $limit} {
    lappend far [format "%s %.2f um" $name $distance]
  }
}
close $sites

puts [format "%s %d, furthest %.3f um from its site" $noun $count $worst]
foreach line [lrange $far 0 19] { puts "FAIL $line" }
if {$count == 0 || [llength $far]} {
  puts "$title CHECK FAILED: [expr {[llength $far] - $unread}] of $count [lindex $noun end], $unread lines not understood"
  exit 1
}
puts "$title CHECK PASSED"
