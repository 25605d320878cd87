source flow/jsa/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl
source flow/jsa/regroup.tcl

read_db $build_dir/place.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set fenced {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL"} { dict set fenced [$inst getName] 1 }
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on the tiles' tree, ahead of the strip's registers. Their
# clock pins leave the clock net here and join the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins [list $inst [[$iterm getNet] getName]]
  $iterm disconnect
}

# CLOCK TRUNK
# The trunk runs from the clk pin up the middle vertical channel to the middle horizontal channel,
# along it to every vertical channel, and up and down each of these to a tap between tile rows 0
# and 1 and one between rows 2 and 3. Each tap drives the clock pins of its nearest tiles. Beside
# it stand the roots of a register tree and of a gate net, both driven from the column one stage
# earlier, because the register trees are deeper than the tiles' pin nets. The gate net feeds
# the clock gates near the tap, so that a gated register pays one tree below its gate and not a
# second one above it, as it did on the register tree (586.5 ps against 495.4 for the earliest
# register of the same tree in the routed layout of d8bd54e). No trunk buffer drives more than
# about 300 um of wire. The trunk's cells are placed by hand and kept from later steps.
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $name
  return $output
}

set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "jsa_tile" ? $inst : [continue]} }]
set columns [lsort -real -unique [lmap inst $tiles { ord::dbu_to_microns [[$inst getBBox] xMin] }]]
set rows [lsort -real -unique [lmap inst $tiles { ord::dbu_to_microns [[$inst getBBox] yMin] }]]
set tile_width [ord::dbu_to_microns [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [ord::dbu_to_microns [[[lindex $tiles 0] getMaster] getHeight]]
set gap_x [expr {[lindex $columns 1] - [lindex $columns 0] - $tile_width}]
set gap_y [expr {[lindex $rows 1] - [lindex $rows 0] - $tile_height}]
set channels [lmap x $columns { expr {$x - $gap_x / 2.0} }]
lappend channels [expr {[lindex $columns end] + $tile_width + $gap_x / 2.0}]
set middle_y [expr {[lindex $rows 2] - $gap_y / 2.0}]
set tap_rows [list [expr {[lindex $rows 1] - $gap_y / 2.0}] [expr {[lindex $rows 3] - $gap_y / 2.0}]]
set clock_net [$block findNet clk]
set port_x [ord::dbu_to_microns [[[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox] xMin]]

set sinks [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
foreach iterm $sinks { $iterm disconnect }
set trunk_cells {}
set root [trunk_buffer clk_trunk_root $port_x [expr {[lindex $rows 0] / 2.0}] $clock_net]
set riser [trunk_buffer clk_trunk_riser $port_x [lindex $tap_rows 0] $root]
set middle [trunk_buffer clk_trunk_middle $port_x $middle_y $riser]
set arms [list \
  [trunk_buffer clk_trunk_west [expr {[lindex $channels 1] - 1.0}] $middle_y $middle] \
  [trunk_buffer clk_trunk_centre [expr {$port_x - 1.0}] $middle_y $middle] \
  [trunk_buffer clk_trunk_east [expr {[lindex $channels 3] - 1.0}] $middle_y $middle]]
set taps {}
foreach x $channels arm [list 0 0 1 2 2] {
  set index [llength $taps]
  set column [trunk_buffer clk_trunk_column_[expr {$index / 2}] [expr {$x + 1.0}] $middle_y [lindex $arms $arm]]
  foreach y $tap_rows {
    set tap [trunk_buffer clk_trunk_tap_[llength $taps] $x $y $column]
    set registers [trunk_buffer clk_trunk_registers_[llength $taps] $x [expr {$y + 1.0}] $column]
    lappend taps [list $x $y $tap $registers $column]
  }
}

# Every sink takes the nearest tap: the tiles by their clock pins, the clock gates through the
# tap's gate net, and the other registers through its register tree.
set gate_nets {}
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set master [[[$iterm getInst] getMaster] getName]
  set nearest ""
  foreach tap $taps {
    lassign $tap tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $tap
      set best_distance $distance
    }
  }
  lassign $nearest tap_x tap_y tap_net register_net column_net
  set index [lsearch -exact $taps $nearest]
  if {$master eq "jsa_tile"} {
    $iterm connect $tap_net
  } elseif {[string match ICG* $master]} {
    if {![dict exists $gate_nets $index]} {
      dict set gate_nets $index [trunk_buffer clk_trunk_gates_$index $tap_x [expr {$tap_y - 1.0}] $column_net]
    }
    $iterm connect [dict get $gate_nets $index]
  } else {
    $iterm connect $register_net
  }
}

# A tap or register root that took no sink goes, so that it loads no column. In release 1.0 the
# east column drove two taps with no tile beside them.
set kept {}
foreach tap $taps {
  set entry {}
  foreach net [lrange $tap 2 3] {
    if {[llength [$net getITerms]] > 1} { lappend entry $net; continue }
    set name [[[lindex [$net getITerms] 0] getInst] getName]
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $net
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $name]
    lappend entry NULL
    puts "clock: $name drove nothing and was removed"
  }
  lappend kept [lreplace $tap 2 3 {*}$entry]
}
set taps $kept

global_connect
regroup $fenced
detailed_placement

# The trunk routes on M6 and M7 at the default width. A rule of twice the width and spacing gave
# no wider wire, because the router keeps M6 and M7 at their least width where the cuts below would
# have to be as wide, yet the clock stage's estimate priced the rule: in the layout of d8bd54e the
# register trees' flops came 50 to 65 ps after the balance's figures, and the tiles' pins 40 to 60.
set ::trunk_nets [lmap name $trunk_cells { string cat $name _out }]
# Twice the spacing keeps the trunk's neighbours a track away: in release 1.0 a column's coupling
# was 22 fF of its 54 fF of wire, and its far tap's edge 13 ps later than the clock stage's estimate.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach name $::trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
run_hook clock_trunk
foreach name $trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $trunk_cells]

# CLOCK TREE
# The trees behind the clock gates are built first, so that the trees below the taps and on
# cfg_clk count their delay when they balance the gates against the registers.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set register_nets [lmap tap $taps { expr {[lindex $tap 3] eq "NULL" ? [continue] : [[lindex $tap 3] getName]} }]
# A gate net with one clock gate is left unbuilt: the tree builder put a root buffer of its own
# between the trunk and the gate, 25 ps on the reduction's capture gate, whose group was the latest.
set gate_net_names {}
dict for {index net} $gate_nets {
  if {[llength [$net getITerms]] > 2} { lappend gate_net_names [$net getName] }
}
set_wire_rc -clock -layer $clock_wire_layer
set ::cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets $gated_nets]
run_hook clock_tree
clock_tree_synthesis {*}$::cts_options
set ::cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets [concat $register_nets $gate_net_names cfg_clk]]
run_hook clock_tree
clock_tree_synthesis {*}$::cts_options

# Each SRAM takes the clock net of the nearest register on the same clock, so that its clock pin
# sees the latency of the registers around it. Only a register behind buffers alone will do: one
# behind a clock gate would gate the SRAM's clock too.
proc ungated_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

foreach entry $sram_clock_pins {
  lassign $entry inst clock_name
  set box [$inst getBBox]
  set sram_x [$box xMin]
  set sram_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach flop [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$flop getMaster] getName]]} continue
    if {[ungated_clock_port $flop] ne $clock_name} continue
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $flop
      set best $distance
    }
  }
  if {$nearest eq ""} { error "no register on $clock_name for [$inst getName]" }
  [$inst findITerm clk] connect [[$nearest findITerm CLK] getNet]
  puts [format "clock: %s on the clock net of %s, %.1f um away" [$inst getName] [$nearest getName] [ord::dbu_to_microns $best]]
}

# An SRAM's clock pin slows the leaf net that it joins until the ECO gives it a buffer of its own,
# so the flops on those nets are left out of their group's latest arrival.
set sram_nets {}
foreach entry $sram_clock_pins {
  dict set sram_nets [[[[lindex $entry 0] findITerm clk] getNet] getName] 1
}
puts "balance: the flops on [dict size $sram_nets] leaf nets with an SRAM clock pin are left out"

# BALANCE
# Below each tap stand two groups of sinks: the tiles, whose flops come the tile's insertion delay
# after their clock pins, and the register tree. Each group gets delay stages ahead of its sinks
# until its latest flop at SS is as near the latest group's as a stage can bring it, and never more
# than the tolerance after it. Balancing the means left the large west groups, which spread over
# 32 to 38 ps, up to 30 ps after the latest mean in flat timing of release 1.0, and their latest
# flop set the block's latency (587.8 ps). A tile counts from its pin to its latest flop, 202.3 to
# 212.5 ps in that flat timing.
proc tree_registers {net} {
  set pins {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(DFF|SDF)} $master] && ![dict exists $::sram_nets [$net getName]]} {
          lappend pins [sta::find_pin "[$inst getName]/CLK"]
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# A tile counts from its clock pin to its latest flop at SS, as its SS view's session measured it.
set latency_file [open $tile_views/jsa_tile_clock.txt]
if {![regexp {latest_flop_ps ([0-9.]+)} [read $latency_file] -> tile_latest]} {
  error "$tile_views/jsa_tile_clock.txt gives no latest_flop_ps"
}
close $latency_file
puts "balance: a tile's latest flop $tile_latest ps after its clock pin"
set balance_tolerance 2                 ;# ps after the latest group
# Strong SLVT cells add the smallest steps. Without them a group could stop up to 20 ps short of
# the latest, which spread the block over 81.5 ps and cost the stream inputs, counted from the mean
# arrival, their setup margin.
set delay_buffers {BUFx24_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc latest_arrival {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}

proc arrival_spread {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  format "%.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc sink_pins {iterms} {
  lmap iterm $iterms { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}

set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
set groups {}
set index 0
foreach tap $taps {
  lassign $tap x y tap_net register_net
  set tile_pins [expr {$tap_net eq "NULL" ? {} : [lmap iterm [$tap_net getITerms] {
    expr {[[[$iterm getInst] getMaster] getName] eq "jsa_tile" ? $iterm : [continue]}
  }]}]
  if {[llength $tile_pins]} {
    set pins [sink_pins $tile_pins]
    lappend groups [list "[$tap_net getName] tiles" $pins $pins $tile_latest]
  }
  set register_groups [expr {$register_net eq "NULL" ? {} : [list $register_net]}]
  if {[dict exists $gate_nets $index]} {
    lappend register_groups [dict get $gate_nets $index]
  }
  incr index
  foreach net $register_groups {
    set registers [tree_registers $net]
    if {[llength $registers]} {
      set roots [sink_pins [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
      lappend groups [list "[$net getName] registers" $roots $registers 0]
    }
  }
}

set latest 0
foreach group $groups {
  lassign $group name loads measured offset
  set latest [expr {max($latest, [latest_arrival $measured] + $offset)}]
}
puts [format "balance: latest group's flops at %.1f ps" $latest]
# Each stage takes the delay cell, of those listed, that brings the group nearest the latest
# without passing it by more than the tolerance, and none if no cell brings it nearer. One BUFx4
# on two tile pins adds 45 ps or more.
proc remove_stage {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc add_stage {cell loads name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name $name]
  estimate_parasitics -placement
  expr {[catch {get_full_name $buffer} full] ? [$buffer getName] : $full}
}

set index 0
foreach group $groups {
  lassign $group name loads measured offset
  for {set stage 0} {$stage < $max_delay_stages} {incr stage} {
    set gap [expr {$latest - [latest_arrival $measured] - $offset}]
    if {$gap <= 0} break
    set best ""
    set best_gap $gap
    foreach cell $delay_buffers {
      set trial [add_stage $cell $loads clk_delay_trial]
      set after [expr {$latest - [latest_arrival $measured] - $offset}]
      remove_stage $trial
      estimate_parasitics -placement
      if {$after >= -$balance_tolerance && abs($after) < abs($best_gap)} {
        set best $cell
        set best_gap $after
      }
    }
    if {$best eq ""} break
    lappend trunk_cells [add_stage $best $loads clk_delay_${index}]
    incr index
  }
  puts [format "balance: %s, %d sinks, %d stages, latest flop at %.1f ps (pins %s)" $name [llength $measured] $stage \
    [expr {[latest_arrival $measured] + $offset}] [arrival_spread $measured]]
}
regroup $fenced
detailed_placement
set_dont_touch [get_cells $trunk_cells]

# Port budgets count from the mean clock arrival, which the SDC can place only once the tree stands.
set ::clock_tree_built 1
read_constraints $sdc_file

# SCAN CHAINS BY THE TREE
# Stitched by location at placement, the chains crossed between branches of the tree at every few
# flops, and hold repair padded the scan inputs where the derates left the branches apart: 5,083
# buffers on 1,356 of the reduction's capture registers in the layout of 2b6340f. The chains now
# follow the tree, and the core flops are dealt out in turn to the core chains along one order, so
# that each chain runs through the whole tree and they stay as long as before.
estimate_parasitics -placement
set core_flops {}
set cfg_flops {}
foreach inst [scan_flops] {
  switch [clock_port_of $inst] {
    clk { lappend core_flops $inst }
    cfg_clk { lappend cfg_flops $inst }
    default { error "scan flop [$inst getName] has no clock port behind it" }
  }
}
set chains [deal_scan_flops [tree_chain_order $clock_net $core_flops "scan_in\[[lindex $core_chains 0]\]" \
  "scan_out\[[lindex $core_chains 0]\]" $scan_window] $core_chains]
lappend chains [list $cfg_chain [tree_chain_order [$block findNet cfg_clk] $cfg_flops "scan_in\[$cfg_chain\]" \
  "scan_out\[$cfg_chain\]" $scan_window]]
restitch_scan_chains $chains $build_dir/scan_chains.txt

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
regroup $fenced
detailed_placement
check_stage {VDD VSS}

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build_dir/clock_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/clock_hold.rpt
report_clock_skew -digits 1 > $build_dir/clock_skew.rpt
report_stage clock $build_dir/clock.summary

write_db $build_dir/clock.odb
write_def $build_dir/clock.def
write_verilog $build_dir/clock.v
