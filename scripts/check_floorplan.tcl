# INPUTS
# CHECK_STAGE is floorplan before the chains are stitched, else place.
set level $::env(CHECK_LEVEL)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set platform_dir $::env(PLATFORM_DIR)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} { puts "pass $message" } else { fail $message }
}

proc within {value range} {
  lassign $range low high
  expr {$value >= $low && $value <= $high}
}

# TARGETS
# Pin sides are regular expressions on port names. Utilization counts standard cells and taps
# over the core less the macros.
set targets {
  jsa_tile {
    utilization {0.55 0.68}  setting_core_sites 1236  setting_core_rows 496
    width {60 76}  height {120 152}  aspect {1.9 2.1}
    west {^clk$ ^rst_n$ ^scan_en$ ^test_mode$ ^scan_in ^op_}  east {^res_ ^scan_out}
    ordered_buses {op_data res_data}  clock_pin {clk west}
    pin_layers {M4}  supply_pin_layer M5  top_layer M5  supply_top_layer M5
    chains 4  layout_chains {0 1 2 3}  balanced_chains {0 1 2 3}  non_scan {}
  }
  jsa {
    utilization {0.0 0.60}
    width {380 450}  height {560 670}  aspect {1.3 1.6}
    west {^s_axis_ {^scan_in\[([0-9]|1[0-5])\]$}}
    east {^m_axis_ {^scan_out\[([0-9]|1[0-5])\]$}}
    south {^clk$ ^cfg_clk$ ^core_rst_n$ ^cfg_rst_n$ ^reg_ ^scan_en$ ^test_mode$ {^scan_(in|out)\[1[6-9]\]$}}
    ordered_buses {}  clock_pin {clk south}
    pin_layers {M4 M5 M6}  supply_pin_layer M9  top_layer M7  supply_top_layer M9
    chains 20  layout_chains {16 17 18 19}  balanced_chains {16 17 18}
    non_scan {*.u_first *.u_second}
    tiles {jsa_tile R0 16}  srams {fakeram_256x128 MY 5 fakeram7_256x32 MY 4}
    west_strip 72  channel 10  halos {jsa_tile 0.5 fakeram_256x128 2.0 fakeram7_256x32 2.0}
  }
}
set target [dict get $targets $level]
proc target {key} { dict get $::target $key }

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(CHECK_LEFS)]} {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc level_of {layer} { [$::tech findLayer $layer] getRoutingLevel }

# FLOW SETTINGS
set settings {}
set setup [open flow/$level/setup.tcl]
foreach line [split [read $setup] "\n"] {
  if {[regexp {^set (\w+) (\S+)} $line -> name value]} { dict set settings $name $value }
}
close $setup
foreach name {core_sites core_rows} {
  if {[dict exists $target setting_$name]} {
    expect {[dict get $settings $name] == [target setting_$name]} "setting $name [dict get $settings $name]"
  }
}
foreach name {signal_layers clock_layers} {
  set highest [lindex [split [dict get $settings $name] -] end]
  expect {[level_of $highest] <= [level_of [target top_layer]]} "setting $name [dict get $settings $name]"
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
expect {[within $width [target width]]} [format "die width %.2f um" $width]
expect {[within $height [target height]]} [format "die height %.2f um" $height]
set aspect [expr {$height / $width}]
expect {[within $aspect [target aspect]]} [format "aspect %.3f" $aspect]

set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} { incr unplaced }
}
set utilization [expr {$cell_area / (double([$core dx]) * [$core dy] - $macro_area)}]
expect {[within $utilization [target utilization]]} [format "utilization %.3f" $utilization]
if {$stage eq "place"} {
  expect {$unplaced == 0} "unplaced cells $unplaced"
}

# MACROS
# Tiles in one orientation on a 4 x 4 grid with channels of at most the target, SRAMs mirrored in
# the west strip with their pins facing east, and every macro fixed.
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

if {[dict exists $target tiles]} {
  lassign [target tiles] tile_master tile_orient tile_count
  set tiles [macros_of $tile_master]
  set wrong {}
  set columns {}
  set rows {}
  foreach inst $tiles {
    if {[$inst getOrient] ne $tile_orient || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend wrong [$inst getName] }
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
    dict set rows [$box yMin] [$box yMax]
  }
  expect {[llength $tiles] == $tile_count && ![llength $wrong]} "[llength $tiles] tiles fixed in $tile_orient [lrange $wrong 0 3]"
  set gaps {}
  foreach axis {columns rows} {
    set edges [lsort -integer -stride 2 -index 0 [set $axis]]
    for {set index 2} {$index < [llength $edges]} {incr index 2} {
      lappend gaps [um [expr {[lindex $edges $index] - [lindex $edges [expr {$index - 1}]]}]]
    }
  }
  set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0}]
  expect {[llength $gaps] == 6 && $widest <= [target channel] + 0.5 && [tcl::mathfunc::min {*}$gaps] > 0} \
    [format "tile channels %s um" [lmap gap $gaps { format %.2f $gap }]]
}

if {[dict exists $target srams]} {
  foreach {master_name orient count} [target srams] {
    set srams [macros_of $master_name]
    set wrong {}
    foreach inst $srams {
      set box [$inst getBBox]
      if {[$inst getOrient] ne $orient || [um [$box xMax]] > [target west_strip] \
          || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong [$inst getName]
      }
    }
    expect {[llength $srams] == $count && ![llength $wrong]} \
      "[llength $srams] $master_name fixed in $orient in the west strip [lrange $wrong 0 3]"
  }
}

# Keep-outs: no standard cell within a macro's halo.
if {[dict exists $target halos]} {
  set intruders {}
  set boxes {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists [target halos] $name]} {
      set grow [expr {round([dict get [target halos] $name] * $dbu) - 1}]
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach halo $boxes {
      lassign $halo x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  expect {![llength $intruders]} "cells inside macro keep-outs: [llength $intruders] [lrange $intruders 0 3]"
}

# PINS
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { return $box }
  }
  return ""
}
proc pin_side {box} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
}

set misplaced {}
set wrong_layer {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend misplaced "$name (no shape)" }
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins
    if {$layer ne [target supply_pin_layer]} { lappend wrong_layer "$name on $layer" }
    continue
  }
  if {$layer ni [target pin_layers]} { lappend wrong_layer "$name on $layer" }
  set wanted ""
  foreach edge {west east south north} {
    if {![dict exists $target $edge]} continue
    foreach pattern [target $edge] {
      if {[regexp -- $pattern $name]} { set wanted $edge }
    }
  }
  set side [pin_side $box]
  if {$wanted eq ""} {
    lappend misplaced "$name (no side in the targets)"
  } elseif {$side ne $wanted} {
    lappend misplaced "$name on the $side edge, not $wanted"
  }
}
expect {![llength $misplaced]} "pin sides [lrange $misplaced 0 5]"
expect {![llength $wrong_layer] && $supply_pins > 0} "pin layers, $supply_pins supply pins [lrange $wrong_layer 0 5]"

# The 124-bit buses follow the slice bands: bit b of coefficient c (bus bit 31c + b) sits in
# band b, below the same bit of coefficient c + 1.
foreach bus [target ordered_buses] {
  set heights {}
  for {set bit 0} {[set bterm [$block findBTerm "$bus\[$bit\]"]] ne "NULL"} {incr bit} {
    set box [pin_box $bterm]
    lappend heights [list [expr {4 * ($bit % 31) + $bit / 31}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set previous -1
  set order_ok [expr {[llength $heights] == 124}]
  foreach entry [lsort -integer -index 0 $heights] {
    if {[lindex $entry 1] <= $previous} { set order_ok 0 }
    set previous [lindex $entry 1]
  }
  expect {$order_ok} "$bus: [llength $heights] pins in the order of the slice bands from the south"
}

# The tile's clock pin sits at the middle of its west edge; the top's under the middle vertical
# channel of the tile array.
lassign [target clock_pin] clock_name clock_edge
set box [pin_box [$block findBTerm $clock_name]]
set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
set clock_y [expr {([$box yMin] + [$box yMax]) / 2}]
if {$clock_edge eq "west"} {
  set offset [um [expr {abs($clock_y - ([$die yMin] + [$die yMax]) / 2)}]]
  expect {[pin_side $box] eq "west" && $offset <= 2.0} [format "%s at %.2f um from the middle of the west edge" $clock_name $offset]
} else {
  set tile_edges [lsort -integer -unique [lmap inst [macros_of jsa_tile] { [$inst getBBox] xMin }]]
  set channel_west [lmap inst [macros_of jsa_tile] { expr {[[$inst getBBox] xMin] == [lindex $tile_edges 1] ? [[$inst getBBox] xMax] : 0} }]
  set channel_from [tcl::mathfunc::max {*}$channel_west]
  set channel_to [lindex $tile_edges 2]
  expect {[pin_side $box] eq "south" && $clock_x > $channel_from && $clock_x < $channel_to} \
    [format "%s on the south edge at x = %.2f um, under the middle channel" $clock_name [um $clock_x]]
}

# ROUTING LAYERS
set high_signal {}
set high_supply {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [level_of [target [expr {$supply ? "supply_top_layer" : "top_layer"}]]]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL"} { lappend shapes [$sbox getTechLayer] }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia]} { lappend shapes [$shape getTechLayer] }
    }
  }
  foreach layer $shapes {
    if {[$layer getRoutingLevel] > $limit} {
      if {$supply} { lappend high_supply [$net getName] } else { lappend high_signal [$net getName] }
      break
    }
  }
}
expect {![llength $high_signal]} "no signal wire above [target top_layer] [lrange $high_signal 0 5]"
expect {![llength $high_supply]} "no supply wire above [target supply_top_layer] [lrange $high_supply 0 5]"

# SCAN
# Every flop but the listed synchroniser stages is a scan flop, every scan flop sits in exactly one
# chain from scan_in[c] to scan_out[c], tiles pass a chain on from their scan_in[c] to their
# scan_out[c], and the enables reach the scan_en port through buffers and pairs of inverters.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc through_buffers {net} {
  set inverted 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      set name [[lindex [$net getBTerms] 0] getName]
      return [expr {$inverted ? "$name inverted" : $name}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
}

# The next scan input or scan output behind a net, through buffers, inverters and tiles.
proc chain_next {net} {
  set front [list $net]
  set inputs {}
  set ports {}
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set later {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend inputs $inst
        } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
          incr ::tiles_passed
          set out [[$inst findITerm "scan_out\[$chain\]"] getNet]
          if {$out ne "NULL"} { lappend later $out }
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} { lappend later $out }
        }
      }
    }
    set front $later
  }
  if {[llength $inputs] == 1} { return [list [lindex $inputs 0] ""] }
  if {[llength $inputs] > 1} { return [list "" "[llength $inputs] scan inputs"] }
  set chain_end [lsearch -inline -regexp $ports {^scan_out\[}]
  return [list "" [expr {$chain_end ne "" ? $chain_end : [lindex $ports 0]}]]
}

set plain {}
set scan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    set listed 0
    foreach pattern [target non_scan] {
      if {[string match $pattern [$inst getName]]} { set listed 1 }
    }
    if {!$listed} { lappend plain [$inst getName] }
  }
}
expect {![llength $plain]} "flops without scan: [llength $plain] [lrange $plain 0 3]"

set bad_enable 0
foreach inst $scan {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [through_buffers $net] ne "scan_en"} { incr bad_enable }
}
expect {$bad_enable == 0} "scan enables not driven from scan_en: $bad_enable"
if {$stage eq "place"} {
  set direct [llength [[[$block findBTerm scan_en] getNet] getITerms]]
  expect {$direct <= 64} "scan_en port drives $direct pins, so it has a buffer tree"
}

# The clock port behind a clock net, through buffers, inverters and clock gates.
proc clock_root {net} {
  if {[dict exists $::roots $net]} { return [dict get $::roots $net] }
  set root ""
  if {[llength [$net getBTerms]]} {
    set root [[lindex [$net getBTerms] 0] getName]
  } elseif {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    if {[regexp {^(BUF|INV|ICG)} $master] && [set before [[$inst findITerm $input] getNet]] ne "NULL"} {
      set root [clock_root $before]
    }
  }
  dict set ::roots $net $root
  return $root
}
set roots {}

set chained {}
set clocks_of_chain {}
set lengths {}
for {set chain 0} {$chain < [target chains]} {incr chain} {
  if {$stage ne "place" && $chain in [target layout_chains]} continue
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ::tiles_passed 0
  set ended ""
  while {1} {
    lassign [chain_next $net] next port
    if {$next eq ""} {
      set ended $port
      break
    }
    if {[dict exists $chained [$next getName]]} {
      set ended "a loop at [$next getName]"
      break
    }
    dict set chained [$next getName] $chain
    dict set clocks_of_chain $chain [clock_root [[$next findITerm CLK] getNet]] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$chain in [target balanced_chains]} { lappend lengths $length }
  expect {$ended eq "scan_out\[$chain\]"} "chain $chain: $length flops and $::tiles_passed tiles from scan_in\[$chain\] to $ended"
}
dict for {chain clocks} $clocks_of_chain {
  expect {[dict size $clocks] == 1} "chain $chain clocked by [dict keys $clocks]"
}
if {$stage eq "place"} {
  expect {[dict size $chained] == [llength $scan]} "scan flops in chains: [dict size $chained] of [llength $scan]"
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  expect {[llength $lengths] && $spread <= 2} "chain lengths $lengths"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
