# SWAP
# SDFHx1-x4 have the same D, CLK and QN function as DFFHQNx1-x3 while SE is low. Flops whose
# names match one of the skip patterns (synchroniser stages) stay plain.
proc swap_scan_flops {enable_net_name {skip_patterns {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $enable_net_name]
  if {$enable_net eq "NULL"} {
    error "scan enable net $enable_net_name not found"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} continue

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

# ORDER
# Snake through vertical strips from west to east, so that each chain starts at the west edge
# and ends at the east edge.
proc order_scan_chain {insts strip_width} {
  set strip [ord::microns_to_dbu $strip_width]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $strip}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# STITCH
# SDFH has only QN, so every stage inverts the scan data. An odd chain ends in an inverter and an
# even one in a buffer, so that scan_out repeats scan_in after as many cycles as the chain is long.
proc stitch_scan_chain {ordered scan_in_name scan_out_name record} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # The chain starts at whichever end lies nearer its scan input pin.
  set in_term [$block findBTerm $scan_in_name]
  lassign [$in_term getFirstPinLocation] found pin_x pin_y
  if {$found && [llength $ordered] > 1} {
    lassign [[lindex $ordered 0] getLocation] first_x first_y
    lassign [[lindex $ordered end] getLocation] last_x last_y
    if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
      set ordered [lreverse $ordered]
    }
  }
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $scan_in_name]
    $in_term connect $previous
  }

  set position 0
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[string map {[ _ ] _} [$inst getName]]_scan"]
      [$inst findITerm QN] connect $previous
    }
    puts $record "$scan_in_name $position [$inst getName] [expr {$position % 2}]"
    incr position
  }

  # The RTL ties the scan outputs low, so the port is taken off its tie net first.
  set out_term [$block findBTerm $scan_out_name]
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect
    remove_dangling_net $old_net
  }
  # Names without brackets, which parasitics files would otherwise have to escape.
  set stem [string map {[ _ ] {}} $scan_out_name]
  set out_net [odb::dbNet_create $block "${stem}_net"]
  $out_term connect $out_net
  set cell [expr {$position % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  set driver [odb::dbInst_create $block [$db findMaster $cell] "${stem}_driver"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out_net
  return $position
}

# A net left with its driver alone goes, with the driver and what drove that in turn.
proc remove_dangling_net {net} {
  if {[llength [$net getBTerms]] > 0} return
  set iterms [$net getITerms]
  if {[llength $iterms] > 1} return
  set inputs {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_dangling_net $input }
}

# The clock port behind a flop, through buffers, inverters and clock gates.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|ICG)} $master]} break
    set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

# ORDER BY THE CLOCK TREE
# Once the tree stands, the chains follow it depth first, so that consecutive flops share all of
# their clock path but its last branches, where the derates leave no skew between them. Of the
# branches below a net, those on the way to the leaf nearest the scan inputs come first and those
# on the way to the leaf nearest the scan outputs last. Of the others, the nearest is taken of
# those within the window of the latest, so that a scan input is seldom driven from an earlier
# branch. Within a leaf net the flops follow the nearest neighbour.
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend children [list net [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend children [list net [[$inst findITerm GCLK] getNet]]
    } elseif {[string match SDFH* $master]} {
      lassign [$inst getLocation] x y
      lappend children [list flop [list [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise] $x $y $inst]]
    }
  }
  return $children
}

# Latest arrival, centre and count of the scan flops below a net, kept for the ordering.
proc clock_extent {net} {
  set name [$net getName]
  if {[info exists ::scan_extent($name)]} { return $::scan_extent($name) }
  set latest ""
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach child [clock_children $net] {
    lassign $child kind payload
    if {$kind eq "flop"} {
      lassign $payload arrival x y
      set extent [list $arrival $x $y 1]
    } else {
      set extent [clock_extent $payload]
      if {[lindex $extent 3] == 0} continue
      lassign $extent arrival centre_x centre_y weight
      set extent [list $arrival [expr {$centre_x * $weight}] [expr {$centre_y * $weight}] $weight]
    }
    lassign $extent arrival x y weight
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count $weight
  }
  set ::scan_extent($name) [expr {$count ? [list $latest [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count] : {0 0 0 0}}]
}

proc tree_ordered_scan_flops {net first last window} {
  set flops {}
  set branches {}
  foreach child [clock_children $net] {
    lassign $child kind payload
    if {$kind eq "flop"} {
      lappend flops $payload
    } elseif {[lindex [clock_extent $payload] 3] > 0} {
      lassign [clock_extent $payload] latest x y
      lappend branches [list [branch_rank [$payload getName] $first $last] $latest $x $y $payload]
    }
  }
  if {[llength $flops]} {
    set latest [tcl::mathfunc::max {*}[lmap entry $flops { lindex $entry 0 }]]
    lassign [clock_extent $net] net_latest x y
    lappend branches [list [branch_rank [$net getName] $first $last] $latest $x $y {}]
  }

  set ordered {}
  while {[llength $branches]} {
    set rank [tcl::mathfunc::min {*}[lmap branch $branches { lindex $branch 0 }]]
    set ranked [lsearch -all -inline -index 0 -integer $branches $rank]
    set floor [expr {[tcl::mathfunc::max {*}[lmap branch $ranked { lindex $branch 1 }]] - $window}]
    lassign $::scan_cursor cursor_x cursor_y
    set best ""
    foreach branch $ranked {
      if {[lindex $branch 1] < $floor} continue
      set distance [expr {abs([lindex $branch 2] - $cursor_x) + abs([lindex $branch 3] - $cursor_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $branch
        set best_distance $distance
      }
    }
    set branches [lreplace $branches [lsearch -exact $branches $best] [lsearch -exact $branches $best]]
    set child [lindex $best 4]
    if {$child eq ""} {
      lappend ordered {*}[nearest_neighbour_order $flops $::scan_cursor]
      set ::scan_cursor [lrange [lsearch -inline -index 3 $flops [lindex $ordered end]] 1 2]
    } else {
      lappend ordered {*}[tree_ordered_scan_flops $child $first $last $window]
    }
  }
  return $ordered
}

proc branch_rank {name first last} {
  expr {$name in $first ? 0 : ($name in $last ? 2 : 1)}
}

proc nearest_neighbour_order {flops start_xy} {
  set ordered {}
  lassign $start_xy x y
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $flops {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $flops $best] arrival x y inst
    lappend ordered $inst
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

# The clock nets from a scan flop up to its clock port, and the flop nearest a point.
proc clock_path_nets {inst} {
  set names {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend names [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return $names
}

proc nearest_flop {insts xy} {
  lassign $xy x y
  set nearest ""
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  return $nearest
}

proc port_location {name} {
  lassign [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] found x y
  if {!$found} { error "port $name has no pin" }
  list $x $y
}

# RESTITCH
# The chains keep their members' count, their scan input nets and their output drivers. Buffers
# that only fed the old scan inputs go.
proc restitch_scan_chain {ordered head_net out_driver scan_in_name record} {
  set left {}
  set previous $head_net
  set position 0
  foreach inst $ordered {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      if {$old ne "NULL"} {
        $si disconnect
        lappend left [$old getName]
      }
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[string map {[ _ ] _} [$inst getName]]_scan"]
      [$inst findITerm QN] connect $previous
    }
    puts $record "$scan_in_name $position [$inst getName] [expr {$position % 2}]"
    incr position
  }
  set input [$out_driver findITerm A]
  set old [$input getNet]
  if {$old ne $previous} {
    $input disconnect
    $input connect $previous
    if {$old ne "NULL"} { lappend left [$old getName] }
  }
  return $left
}

# A buffer or inverter left without loads goes, and so does the one before it in turn. Nets are
# passed by name, since a net may go before its turn comes.
proc remove_unloaded_buffers {net_names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $net_names]} {
    set next {}
    foreach name [lsort -unique $net_names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
      }
      if {$loads || $driver eq ""} continue
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} continue
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} { lappend next [$input getName] }
    }
    set net_names $next
  }
  return $removed
}

# The net that reaches a chain's first scan input from its port, behind the port's buffers.
proc scan_head_net {scan_in_name} {
  set net [[[ord::get_db_block] findBTerm $scan_in_name] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set next [[[$iterm getInst] findITerm Y] getNet] }
    }
    if {$next eq ""} break
    set net $next
  }
  error "no scan input found behind $scan_in_name"
}

# The order of one clock's scan flops, from the leaf nearest the first chain's input to the one
# nearest its output.
proc tree_chain_order {root flops in_port out_port window} {
  array unset ::scan_extent
  set in_xy [port_location $in_port]
  set out_xy [port_location $out_port]
  set first [clock_path_nets [nearest_flop $flops $in_xy]]
  set last [clock_path_nets [nearest_flop $flops $out_xy]]
  set ::scan_cursor $in_xy
  set ordered [tree_ordered_scan_flops $root $first $last $window]
  if {[llength $ordered] != [llength $flops]} {
    error "the tree of [$root getName] reaches [llength $ordered] of its [llength $flops] scan flops"
  }
  return $ordered
}

# Flops dealt out in turn along one order, so that each chain runs through the whole tree and the
# chains differ in length by one flop at most.
proc deal_scan_flops {ordered chains} {
  set dealt {}
  set index 0
  foreach inst $ordered {
    dict lappend dealt [lindex $chains [expr {$index % [llength $chains]}]] $inst
    incr index
  }
  lmap chain $chains { list $chain [dict get $dealt $chain] }
}

# Consecutive stretches of one order, as long as the dealt chains would be.
proc split_scan_flops {ordered chains} {
  set start 0
  set index 0
  lmap chain $chains {
    set length [expr {([llength $ordered] - $index + [llength $chains] - 1) / [llength $chains]}]
    incr index
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    list $chain $members
  }
}

# Every chain anew, with its record, and each chain's wire between flops and its largest step in
# clock arrival at SS.
proc restitch_scan_chains {chains record_file} {
  set block [ord::get_db_block]
  set heads [lmap entry $chains { scan_head_net "scan_in\[[lindex $entry 0]\]" }]
  set record [open $record_file w]
  set left {}
  foreach entry $chains head $heads {
    lassign $entry chain members
    set driver [$block findInst scan_out_${chain}_driver]
    if {$driver eq "NULL"} { error "scan_out_${chain}_driver not found" }
    lappend left {*}[restitch_scan_chain $members $head $driver "scan_in\[$chain\]" $record]
    set wire 0
    set rise 0.0
    set previous ""
    foreach inst $members {
      set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
      lassign [$inst getLocation] x y
      if {$previous ne ""} {
        set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
        set rise [expr {max($rise, $arrival - $previous_arrival)}]
      }
      set previous $inst
      lassign [list $x $y $arrival] previous_x previous_y previous_arrival
    }
    puts [format "scan chain %d: %d flops, %.0f um between flops, at most %.1f ps later than its predecessor" \
      $chain [llength $members] [ord::dbu_to_microns $wire] $rise]
  }
  close $record
  puts "scan: [remove_unloaded_buffers $left] buffers that fed only the old scan inputs removed"
}
