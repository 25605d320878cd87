# INPUTS
# The final DEF of the top (PADDING_DEF), the tile and SRAM LEFs (PADDING_LEFS) and the scan chain
# record (PADDING_CHAINS). Results go to PADDING_OUT.
proc fail {message} {
  puts "SCAN PADDING FAILED: $message"
  exit 1
}

foreach variable {PLATFORM_DIR PADDING_DEF PADDING_LEFS PADDING_CHAINS PADDING_OUT} {
  if {![info exists ::env($variable)]} { fail "$variable not set" }
}
set lefs [concat $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  [lmap vt {L R SL} { string cat $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef }] $::env(PADDING_LEFS)]
foreach file [concat $lefs $::env(PADDING_DEF) $::env(PADDING_CHAINS)] {
  if {![file isfile $file]} { fail "$file not found" }
}
set out_dir $::env(PADDING_OUT)
file mkdir $out_dir

foreach lef $lefs { read_lef $lef }
read_def $::env(PADDING_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }

# CHAIN RECORD
# Each flop's predecessor is the flop one place before it, or the chain's scan input port.
set predecessor {}
set chain_of {}
set channel [open $::env(PADDING_CHAINS)]
while {[gets $channel line] >= 0} {
  if {![regexp {^scan_in\[(\d+)\] (\d+) (\S+)} $line -> chain position flop]} continue
  set flop [plain $flop]
  dict set chain_of $flop [list $chain $position]
  if {$position == 0} {
    dict set predecessor $flop "port scan_in\[$chain\]"
  } else {
    dict set predecessor $flop $previous
  }
  set previous $flop
}
close $channel
if {![dict size $chain_of]} { fail "no chain entries in $::env(PADDING_CHAINS)" }

# CELL KINDS
# A cell is a pass-through when it has exactly one signal input and one output. Its polarity is
# taken from the name, and a pass-through cell of unknown polarity leaves a walk undecided.
set kinds {}
proc kind_of {master} {
  set name [$master getName]
  if {[dict exists $::kinds $name]} { return [dict get $::kinds $name] }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set kind macro
  } elseif {$type ne "CORE" && ![string match CORE_TIE* $type]} {
    set kind physical
  } elseif {[string match CORE_TIE* $type]} {
    set kind tie
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {$inputs == 1 && $outputs == 1} {
    if {[regexp {^(INV|CKINV)} $name]} {
      set kind inverter
    } elseif {[regexp {^(BUF|HB|DLY|CKBUF)} $name]} {
      set kind buffer
    } else {
      set kind pass_unknown
    }
  } else {
    set kind logic
  }
  dict set ::kinds $name $kind
  return $kind
}

proc passes {inst} { expr {[kind_of [$inst getMaster]] in {buffer inverter}} }

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# SINKS
# What a net serves in the end, looking through pass-through cells: scan inputs, scan enables,
# flop data, async set and reset, clock pins, clock gate enables, macro pins, output ports and
# logic inputs. Memoized by net, since long hold chains are walked many times.
set sinks_memo {}
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set kind [kind_of [$inst getMaster]]
  set pin [[$iterm getMTerm] getName]
  switch $kind {
    flop {
      switch -glob $pin {
        SI { return si }
        SE { return se }
        D { return d }
        CLK { return clock }
        default { return reset }
      }
    }
    clock_gate { return [expr {$pin eq "CLK" ? "clock" : "enable"}] }
    macro { return [expr {[string match -nocase *clk* $pin] ? "clock" : "macro"}] }
    default { return logic }
  }
}

proc net_sinks {net} {
  if {$net eq "NULL"} { return {} }
  set key [$net getId]
  if {[dict exists $::sinks_memo $key]} { return [dict get $::sinks_memo $key] }
  dict set ::sinks_memo $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [expr {[string match scan_out* [$bterm getName]] ? "scan_out" : "port"}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[passes $inst]} {
      lappend found {*}[net_sinks [output_net $inst]]
    } else {
      lappend found [pin_kind $iterm]
    }
  }
  set found [lsort -unique $found]
  dict set ::sinks_memo $key $found
  return $found
}

proc module_of {name} {
  set first [lindex [split $name .] 0]
  expr {[string match u_* $first] && $first ne $name ? $first : "top"}
}

# WALKS
# From each scan flop's SI back through pass-through cells to the chain predecessor's QN or the
# scan input port. Anything else on the way leaves the walk undecided.
set undecided {}
set walk_of {}
set walked {}
set walks [open $out_dir/walks.tsv w]
puts $walks "chain\tposition\tflop\tmodule\tsource\tcells\tinversions\twalk"
set scan_flops 0
foreach inst [$block getInsts] {
  if {[kind_of [$inst getMaster]] ne "flop"} continue
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  incr scan_flops
  set name [plain [$inst getName]]
  dict set walked $name 1
  if {![dict exists $chain_of $name]} {
    lappend undecided "$name: not in the chain record"
    continue
  }
  lassign [dict get $chain_of $name] chain position

  set net [$si getNet]
  set cells {}
  set inversions 0
  set source ""
  while {$source eq ""} {
    if {$net eq "NULL"} { set source "undecided: SI unconnected"; break }
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    set ports [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set bterm } else continue }]
    if {[llength $drivers] + [llength $ports] != 1} {
      set source "undecided: net [plain [$net getName]] has [llength $drivers] cell and [llength $ports] port drivers"
      break
    }
    if {[llength $ports]} { set source "port [[lindex $ports 0] getName]"; break }
    set driver [[lindex $drivers 0] getInst]
    set kind [kind_of [$driver getMaster]]
    if {$kind eq "flop" && [[[lindex $drivers 0] getMTerm] getName] eq "QN"} {
      set source [plain [$driver getName]]
      break
    }
    if {$kind ni {buffer inverter}} {
      set source "undecided: driven by [[$driver getMaster] getName] [plain [$driver getName]]"
      break
    }
    if {[llength $cells] > 200} { set source "undecided: more than 200 cells"; break }
    lappend cells $driver
    if {$kind eq "inverter"} { incr inversions }
    set net [input_net $driver]
  }

  set expected [dict get $predecessor $name]
  if {[string match undecided* $source]} {
    lappend undecided "$name: [string range $source 11 end]"
  } elseif {$source ne $expected} {
    lappend undecided "$name: walk ends at $source, the chain record has $expected"
  } elseif {$inversions % 2} {
    lappend undecided "$name: $inversions inversions between $source and SI"
  }
  foreach cell $cells {
    set cell_name [plain [$cell getName]]
    if {[dict exists $walk_of $cell_name]} {
      lappend undecided "$name: $cell_name is on the walk of [lindex [dict get $walk_of $cell_name] 2] too"
    }
    dict set walk_of $cell_name [list $chain [module_of $name] $name]
  }
  puts $walks [join [list $chain $position $name [module_of $name] $source [llength $cells] $inversions \
    [join [lmap cell $cells { plain [$cell getName] }] ,]] \t]
}
close $walks
dict for {flop entry} $chain_of {
  if {![dict exists $walked $flop]} { lappend undecided "$flop: in the chain record, no scan flop of the DEF" }
}

# CELLS
# Every cell but fill, tap and decap, with its area and what it serves.
set physical {}
set physical_area {}
set cells [open $out_dir/cells.tsv w]
puts $cells "instance\tmaster\tkind\tarea_um2\tsinks\tchain\tmodule\tinput_port\toutput_port"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind_of $master]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$kind eq "physical"} {
    dict incr physical [$master getName]
    dict set physical_area [$master getName] $area
    continue
  }
  set name [plain [$inst getName]]
  set sinks [expr {$kind in {buffer inverter} ? [join [net_sinks [output_net $inst]] ,] : "-"}]
  set chain -
  set module -
  if {[dict exists $walk_of $name]} { lassign [dict get $walk_of $name] chain module }
  set input_port 0
  set output_port 0
  if {$kind in {buffer inverter}} {
    set in [input_net $inst]
    set out [output_net $inst]
    if {$in ne "NULL"} { foreach bterm [$in getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set input_port 1 } } }
    if {$out ne "NULL"} { foreach bterm [$out getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { set output_port 1 } } }
  }
  puts $cells [join [list $name [$master getName] $kind [format %.5f $area] $sinks $chain $module $input_port $output_port] \t]
}
close $cells

set channel [open $out_dir/physical.tsv w]
puts $channel "master\tcount\tarea_um2"
dict for {master count} $physical {
  puts $channel [format "%s\t%d\t%.5f" $master $count [expr {$count * [dict get $physical_area $master]}]]
}
close $channel

# VERDICT
puts "scan flops $scan_flops, chain record [dict size $chain_of], cells on walks [dict size $walk_of]"
foreach line [lrange $undecided 0 19] { puts "undecided: $line" }
if {[llength $undecided]} { fail "[llength $undecided] SI pins undecided" }
puts "SCAN PADDING WALKS DONE"
