# COLUMNS
# The registers of the operand, accumulator and state words stand in bit-ordered columns beside
# the lanes, bit 0 at the south end, and are fixed before global placement so that the logic is
# placed around them. Their sites go to slice_sites.txt for the check after routing.
#
# From west to east: the operand bus pin registers, lane 0 with its accumulator and operands, the
# state words, lane 1 mirrored, lane 2 in the same order as lane 1, and the result registers at
# the east edge. A column's west side stands at the given share of the core width, or eight sites
# east of the column before if that is further east. A column has as many bit places as its words
# have bits, and a register's place is its bit index modulo that number, so the four coefficients
# of a 124-bit word share the band of their bit.
#   name               position  places  patterns
set slice_columns {
  operand_bus          0.010     31      {{^op_data_q\[(\d+)\]}}
  lane0_accumulator    0.200     68      {{^g_lane\[0\]\.u_lane\.acc_q\[(\d+)\]}}
  lane0_operands       0.310     31      {{^g_lane\[0\]\.u_lane\.a_q\[(\d+)\]} {^g_lane\[0\]\.u_lane\.b_q\[(\d+)\]}}
  state_words          0.345     31      {{^u_state\.g_bank\[\d\]\.g_state\[\d\]\.g_coef\[\d\]\.state_q\[(\d+)\]}}
  lane1_operands       0.455     31      {{^g_lane\[1\]\.u_lane\.a_q\[(\d+)\]} {^g_lane\[1\]\.u_lane\.b_q\[(\d+)\]}}
  lane1_accumulator    0.565     68      {{^g_lane\[1\]\.u_lane\.acc_q\[(\d+)\]}}
  lane2_operands       0.620     31      {{^g_lane\[2\]\.u_lane\.a_q\[(\d+)\]} {^g_lane\[2\]\.u_lane\.b_q\[(\d+)\]}}
  lane2_accumulator    0.800     68      {{^g_lane\[2\]\.u_lane\.acc_q\[(\d+)\]}}
  results              0.965     31      {{^u_ctrl\.res_data\[(\d+)\]}}
}

proc slice_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    lappend rows [list [[$row getBBox] yMin] [$row getOrient]]
  }
  return [lsort -integer -index 0 -unique $rows]
}

# Taps and registers placed before are obstacles; a register goes to the first free x at or
# east of the one asked for.
proc occupy_rows {} {
  set ::occupied {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_x {y x width} {
  if {![dict exists $::occupied $y]} { return $x }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [dict get $::occupied $y] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x $right
        set moved 1
      }
    }
  }
  return $x
}

proc place_slice_column {name x_start places patterns sites} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height dy]
  set rows [slice_rows]

  # registers by place, in the order of the patterns
  set by_place {}
  foreach pattern $patterns {
    set found {}
    foreach inst [$block getInsts] {
      if {[regexp -- $pattern [string map {\\ {}} [$inst getName]] -> bit]} {
        lappend found [list $bit [$inst getName] $inst]
      }
    }
    if {![llength $found]} {
      error "slice column $name: no register matches $pattern"
    }
    foreach entry [lsort -integer -index 0 [lsort -index 1 $found]] {
      lassign $entry bit label inst
      dict lappend by_place [expr {$bit % $places}] $inst
    }
  }
  if {[dict size $by_place] != $places} {
    error "slice column $name: [dict size $by_place] of $places bit places found"
  }

  # The rows of each place are shared out evenly among its registers, side by side where a row
  # takes more than one.
  set low [$core yMin]
  set high [$core yMax]
  set x_end $x_start
  for {set place 0} {$place < $places} {incr place} {
    set bottom [expr {$low + ($high - $low) * $place / $places}]
    set top [expr {$low + ($high - $low) * ($place + 1) / $places}]
    set band_rows {}
    foreach row $rows {
      set middle [expr {[lindex $row 0] + $row_height / 2}]
      if {$middle >= $bottom && $middle < $top} { lappend band_rows $row }
    }
    set insts [dict get $by_place $place]
    set per_row [expr {int(ceil([llength $insts] / double([llength $band_rows])))}]
    set groups [expr {int(ceil([llength $insts] / double($per_row)))}]
    set index 0
    foreach inst $insts {
      set group [expr {$index / $per_row}]
      lassign [lindex $band_rows [expr {$group * [llength $band_rows] / $groups}]] y orient
      if {$index % $per_row == 0} { set x $x_start }
      set width [[$inst getMaster] getWidth]
      set x [free_x $y $x $width]
      $inst setOrient $orient
      $inst setLocation $x $y
      dict lappend ::occupied $y [list $x [expr {$x + $width}]]
      $inst setPlacementStatus FIRM
      puts $sites [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set x [expr {$x + $width}]
      set x_end [expr {max($x_end, $x)}]
      incr index
    }
  }
  if {$x_end > [$core xMax]} {
    error "slice column $name runs past the core"
  }
  return $x_end
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set sites [open $build_dir/slice_sites.txt w]
set column_end [$core xMin]
occupy_rows
foreach {name position places patterns} $slice_columns {
  set x [expr {[$core xMin] + round($position * [$core dx] / $site_width) * $site_width}]
  set x [expr {max($x, $column_end + 8 * $site_width)}]
  set column_end [place_slice_column $name $x $places $patterns $sites]
  puts [format "slice column %-18s x %6.2f to %6.2f um" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $column_end]]
}
close $sites
