source flow/jsa/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl
source flow/jsa/regroup.tcl

read_db $build_dir/floorplan.odb
set floorplan_fenced {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getGroup] ne "NULL"} { dict set floorplan_fenced [$inst getName] 1 }
}
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Chains never mix clocks. The flops of a clock are ordered along one snake through vertical strips
# from west to east, north in one strip and south in the next, and the core flops are dealt out in
# turn to the core chains. Every core chain then follows the whole snake, is as long as the others
# and ends at the south of the east strip, beside its scan output. Strips are measured from the
# east, so that the last one spans the strip's full height rather than the stream out alone. A
# snake over an odd number of strips would end at the north, so the fullest strip is then split.
proc snake {insts strip_width} {
  set width [ord::microns_to_dbu $strip_width]
  set placed [lsort -integer -decreasing -index 0 [lmap inst $insts { list {*}[$inst getLocation] $inst }]]
  set strips {}
  set strip {}
  foreach entry $placed {
    if {[llength $strip] && [lindex $strip 0 0] - [lindex $entry 0] > $width} {
      set strips [linsert $strips 0 [lreverse $strip]]
      set strip {}
    }
    lappend strip $entry
  }
  if {[llength $strip]} {
    set strips [linsert $strips 0 [lreverse $strip]]
  }

  if {[llength $strips] % 2} {
    set fullest 0
    for {set index 1} {$index < [llength $strips]} {incr index} {
      if {[llength [lindex $strips $index]] > [llength [lindex $strips $fullest]]} { set fullest $index }
    }
    set members [lindex $strips $fullest]
    set half [expr {[llength $members] / 2}]
    set strips [lreplace $strips $fullest $fullest [lrange $members 0 $half-1] [lrange $members $half end]]
  }

  set ordered {}
  set north 1
  foreach strip $strips {
    set along [lsort -integer -index 1 $strip]
    if {!$north} { set along [lreverse $along] }
    lappend ordered {*}[lmap entry $along { lindex $entry 2 }]
    set north [expr {!$north}]
  }
  return $ordered
}

set core_flops {}
set cfg_flops {}
foreach inst [scan_flops] {
  switch [clock_port_of $inst] {
    clk { lappend core_flops $inst }
    cfg_clk { lappend cfg_flops $inst }
    default { error "scan flop [$inst getName] has no clock port behind it" }
  }
}
set dealt {}
set index 0
foreach inst [snake $core_flops $scan_strip] {
  dict lappend dealt [lindex $core_chains [expr {$index % [llength $core_chains]}]] $inst
  incr index
}
set record [open $build_dir/scan_chains_place.txt w]
foreach chain $core_chains {
  set length [stitch_scan_chain [dict get $dealt $chain] "scan_in\[$chain\]" "scan_out\[$chain\]" $record]
  puts "scan chain $chain: $length flops on clk"
}
set length [stitch_scan_chain [snake $cfg_flops $scan_strip] "scan_in\[$cfg_chain\]" "scan_out\[$cfg_chain\]" $record]
puts "scan chain $cfg_chain: $length flops on cfg_clk"
close $record

# PORT BUFFERS
# The floorplan buffers the other inputs and keeps their port nets. The chains' scan inputs have
# loads only from here on.
buffer_ports -inputs -outputs
foreach chain [concat $core_chains $cfg_chain] {
  set_dont_touch [get_nets -of_objects [get_ports "scan_in\[$chain\]"]]
}
global_placement -incremental -density $place_density

# REPAIR
# Legalizing moves new buffers off the tiles, so repair runs a second time on legal places.
estimate_parasitics -placement
repair_design
repair_timing -setup
regroup $floorplan_fenced
detailed_placement

estimate_parasitics -placement
repair_timing -setup
regroup $floorplan_fenced
detailed_placement
check_stage {VDD VSS}

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build_dir/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/place_hold.rpt
report_stage place $build_dir/place.summary

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
