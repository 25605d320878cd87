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
