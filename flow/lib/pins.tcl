# Pins on the die edges, each as wide as its layer's least width and 0.24 um deep.
proc pin_width {layer} {
  ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]
}

# West and east pins, on a horizontal layer, at the height that the caller gives.
proc place_edge_pin {port edge y layer} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
  place_pin -pin_name $port -layer $layer -pin_size [list 0.24 [pin_width $layer]] \
    -location [list [ord::dbu_to_microns $x] $y] -force_to_die_boundary
}

# South pins, on a vertical layer, at the x that the caller gives.
proc place_south_pin {port x layer} {
  set die [[ord::get_db_block] getDieArea]
  place_pin -pin_name $port -layer $layer -pin_size [list [pin_width $layer] 0.24] \
    -location [list $x [ord::dbu_to_microns [$die yMin]]] -force_to_die_boundary
}

# Bit b of a bus at the height that the command prefix height_of gives for it.
proc place_bus_pins {bus width edge layer height_of} {
  for {set bit 0} {$bit < $width} {incr bit} {
    place_edge_pin "$bus\[$bit\]" $edge [{*}$height_of $bit] $layer
  }
}
