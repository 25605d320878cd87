# Timing summary of a stage: worst slack, total negative slack, the worst paths and the design size.
proc report_stage {stage file} {
  set out [open $file w]
  puts $out "stage $stage"
  puts $out [format "setup_wns %.1f" [sta::worst_slack -max]]
  puts $out [format "setup_tns %.1f" [sta::total_negative_slack -max]]
  puts $out [format "hold_wns %.1f" [sta::worst_slack -min]]
  set block [ord::get_db_block]
  set area 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  puts $out "cells $cells"
  puts $out [format "cell_area_um2 %.1f" [expr {$area / double($dbu * $dbu)}]]
  puts $out [format "utilization %.3f" [expr {$area / $core_area}]]
  close $out
  puts "[string toupper $stage] SUMMARY"
  puts [exec cat $file]
}
