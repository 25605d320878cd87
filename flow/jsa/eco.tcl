source flow/jsa/setup.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl
source flow/jsa/regroup.tcl

read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook repair
set rc_rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rc_rules
# The technology LEF gives the cuts no resistance, so the extraction takes the platform's values, as
# the estimates do. The flow's extraction still reads the latest flop 12 ps earlier than the
# sign-off's (14 ps without the cuts).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set block [ord::get_db_block]

# CONSTANT OUTPUTS
# Repair never sizes a port buffer whose input is a tie cell, because its net never switches, and
# the weakest one left m_axis_tlast 5 ps over the slew limit at SS in the sign-off run. Each such
# buffer takes a strong cell here. Only the changed and new cells move.
global_route -start_incremental
set strong_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set changed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set buffer [$iterm getInst]
    set pin [$buffer findITerm A]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    foreach driver [[$pin getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        $buffer swapMaster $strong_buffer
        lappend changed $buffer
        puts "eco: [$bterm getName] is constant, [$buffer getName] is now [$strong_buffer getName]"
      }
    }
  }
}

# PORT BUFFERS
# Every input is buffered before placement and its port net is kept as it is. An input that meets
# logic straight from its pin means that a step took its buffer off, and a buffer put back here
# would stand wherever the full strip leaves room.
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare [$bterm getName]
      break
    }
  }
}
if {[llength $bare]} {
  error "[llength $bare] inputs have no port buffer: [lrange $bare 0 7]"
}

# SRAM CLOCK BUFFERS
# An SRAM's clock pin loads 25 fF, and hung on a register's leaf net it slowed that net's clock
# edge to 161 ps at TT, where the limit is 60. Each SRAM gets a buffer of its own beside the leaf
# net's driver. Its planned site, the driver's location, goes to sram_clock_sites.txt for the check
# on the final DEF.
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set buffer_cell [get_lib_cells */BUFx8_ASAP7_75t_L]
set sites [open $build_dir/sram_clock_sites.txt w]
set index 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm clk] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "the clock net of [$inst getName] has no driver" }
  lassign [$driver getLocation] x y
  set site [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [sta::find_pin "[$inst getName]/clk"] \
    -location $site -buffer_name sram_clock_$index -net_name sram_clock_$index]
  set new [$block findInst [expr {[catch {get_full_name $buffer} full] ? [$buffer getName] : $full}]]
  [[$new findITerm Y] getNet] setSigType CLOCK
  puts $sites [list [$new getName] {*}$site]
  lappend changed $new
  incr index
}
close $sites
puts "eco: $index SRAM clock pins got a buffer of their own"

# The drivers stand in the west strip's regions, which legalization keeps free of ungrouped cells,
# so each new buffer takes the group of the region in which it stands. Every other cell keeps its
# group.
regroup $existing

# Only the placed cells are locked and released again, so that taps and blocks keep their own
# status and no later legalization moves them.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1

# REPAIR
# The SRAMs' own clock buffers move their clock pins, so hold into the SRAMs is padded again at FF.
# Setup is repaired to 40 ps here so that the stream inputs keep 25 ps in the sign-off's timing,
# which read them 11 to 13 ps worse than this step did.
set hold_margin 10
set setup_margin 40
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rc_rules]

# FILL
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $fill_cells
global_connect
check_stage {VDD VSS}

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# TIMING
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/final_limits.rpt
report_clock_skew -digits 1 > $build_dir/final_skew.rpt
report_stage final $build_dir/final.summary
