# INPUTS
# The sign-off outputs of both levels by default. Each copy of the tile takes the tile's own
# parasitics at its instance path. One corner and one mode are timed in each session.
proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message {check "FLAT TIMING"}} {
  puts "$check FAILED: $message"
  exit 1
}

set mode [setting SIGNOFF_MODE func]
set corner [setting FLAT_CORNER SS]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tile_netlist [setting FLAT_TILE_NETLIST build/signoff/jsa_tile/layout/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/jsa/layout/final.v]
set tile_spef [setting FLAT_TILE_SPEF build/signoff/jsa_tile/parasitics/$corner.spef]
set top_spef [setting FLAT_TOP_SPEF build/signoff/jsa/parasitics/$corner.spef]
set sdc_file [setting FLAT_SDC constraints/jsa.sdc]
set report_dir [setting FLAT_REPORTS build/own_checks/flat]
set tiles 16
# The trace can take the tiles as their timing view in place of their netlist and parasitics.
set tile_view [setting FLAT_TILE_LIB ""]

if {$mode ni {func shift}} { fail "SIGNOFF_MODE is $mode, not func or shift" }
if {$corner ni {SS FF}} { fail "FLAT_CORNER is $corner, not SS or FF" }
set inputs [expr {$tile_view eq "" ? [list $tile_netlist $tile_spef] : [list $tile_view]}]
foreach path [list {*}$inputs $top_netlist $top_spef $sdc_file] {
  if {![file isfile $path]} { fail "$path not found" }
}
file mkdir $report_dir
set label "$mode $corner"
puts "flat inputs, $label: $top_netlist with [join $inputs {, }], parasitics $top_spef"

# LIBRARIES
# The SRAMs have one typical view, which serves both corners; the SDC doubles their derate.
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [list \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$lib
  }
}
set sram_cells {fakeram_256x128 fakeram7_256x32}
foreach cell $sram_cells {
  read_liberty $lib_dir/$cell.lib
}

# NETLISTS
if {$tile_view eq ""} {
  read_verilog $tile_netlist
} else {
  read_liberty $tile_view
}
read_verilog $top_netlist
link_design jsa

set tile_names [lsort [lmap cell [get_cells u_tile_*] { get_full_name $cell }]]
if {[llength $tile_names] != $tiles} {
  fail "the top holds [llength $tile_names] tiles, not $tiles"
}
foreach tile $tile_names {
  if {$tile_view eq "" && [llength [get_cells $tile/*]] == 0} { fail "$tile is empty: the tile netlist did not link into it" }
}

# PARASITICS
# The path divider follows each file, as the extractor writes it.
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_parasitics $top_spef
if {$tile_view eq ""} {
  foreach tile $tile_names {
    read_parasitics $tile_spef -path $tile
  }
}

# CONSTRAINTS
# The SDC counts the port budgets from the top's own register nearest the mean clock arrival, as the
# top's sign-off does, where the tiles and SRAMs are macros and hold none of its registers. Their
# clock pins are cut while the SDC picks that register, and joined again once it has.
proc clock_entry {tile} {
  if {$::tile_view ne ""} { return [get_pins $tile/clk] }
  set entry {}
  foreach pin [get_pins -of_objects [get_nets $tile/clk]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical] && [string match $tile/* [get_full_name $pin]]} {
      lappend entry $pin
    }
  }
  return $entry
}

set macro_clocks {}
foreach tile $tile_names {
  set entry [clock_entry $tile]
  if {![llength $entry]} { fail "no clock entry found in $tile" }
  lappend macro_clocks {*}$entry
}
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $sram_cells} { lappend macro_clocks $pin }
}

# The timer passes no clock edge through an ICG whose SE is held at 1, which in shift mode left
# 3,456 of the tile's 4,859 flops unclocked and untimed. The gates' SE pins are held at 0 while the
# SDC picks the reference, and the constant then moves from the scan_en port to the scan flops' own
# SE pins, so that the clock gates stay free and shift paths are kept.
if {$mode eq "shift"} {
  set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  set_case_analysis 0 $gate_enables
}
set_disable_timing $macro_clocks
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $sdc_file
unset_disable_timing $macro_clocks

if {$mode eq "shift"} {
  unset_case_analysis $gate_enables
  unset_case_analysis [get_ports scan_en]
  set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set_case_analysis 1 [get_pins -of_objects $scan_cells -filter "lib_pin_name == SE"]
  puts "shift mode: scan_en held at 1 on the SE pins of [llength $scan_cells] scan flops"
}

# ANNOTATION
# Every net with a load must carry extracted parasitics, or its wire is timed as nothing. Outputs
# that drive no load (unused SRAM read bits, say) may go without. A net whose extracted nodes
# reach only some of its loads counts as missing too.
set annotation_file $report_dir/unannotated_${mode}_$corner.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation [split [read [set channel [open $annotation_file]]] "\n"]
close $channel
set partial_at [lsearch -regexp $annotation {Found \d+ partially unannotated drivers}]
if {![regexp {Found \d+ unannotated drivers} [lindex $annotation 0]] || $partial_at < 0} {
  fail "report_parasitic_annotation gave no counts, see $annotation_file"
}
regexp {Found (\d+) partially} [lindex $annotation $partial_at] -> partial
set unannotated {}
foreach line [lrange $annotation 1 $partial_at-1] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "$annotation_file names $name, which is no pin or port"
  }
  if {![llength $net]} { fail "no net found on $name" }
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} { incr loads }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { incr loads }
  }
  if {$loads} { lappend unannotated $name }
}
if {[llength $unannotated] || $partial} {
  set first [lindex [concat $unannotated [string trim [lindex $annotation $partial_at+1]]] 0]
  fail "[llength $unannotated] loaded nets have no parasitics and $partial have them only in part (first $first), see $annotation_file"
}

