# The trunk keeps to M6 and M7, where its wires are fastest and the estimates price them so.
set_net_routing -layers M6-M7 [get_nets $::trunk_nets]

# Trunk nets are routed first and may not detour by more than a fifth. Left to the router, the
# trunk of the layout of d8bd54e jogged between tracks at the default width and reached the register
# roots about 60 ps after the clock stage's estimate. The tree builder leaves a net with a length
# unbuilt, so the roots of the register trees and gate nets take none.
foreach name $::trunk_nets {
  if {[regexp {_(registers|gates)_[0-9]+_out$} $name]} continue
  set net [[ord::get_db_block] findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set_net_routing -max_length [expr {1.2 * $span + 10.0}] [get_nets $name]
}
