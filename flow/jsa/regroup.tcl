# Legalization keeps every cell outside a group out of all regions, and repair gives a new buffer
# the group of the cell that it serves, wherever the buffer stands. Before each legalization, each
# cell that the floorplan did not fence takes the group of the region in which it stands, or none,
# or it is pushed up to 270 um away from where repair put it.
proc regroup {fenced} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [dict exists $fenced [$inst getName]]} continue
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    lassign [$inst getLocation] x y
    foreach entry $boxes {
      lassign $entry group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "placement: $joined unfenced cells joined the region in which they stand"
}
