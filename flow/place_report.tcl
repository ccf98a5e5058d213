# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lines {}

# Measure setup slack at the slow corner
set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
lappend lines [format "setup_wns_slow_ps %.1f" [expr {min($wns, 0.0)}]]
lappend lines [format "setup_worst_slack_slow_ps %.1f" $wns]
lappend lines [format "setup_tns_slow_ps %.1f" $tns]
lappend lines [format "hold_worst_slack_fast_ps %.1f (no hold repair before the clock tree)" $hold]

# Count cells and area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set taps 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDF* [$master getName]]} {
      incr scan_flops
    }
  }
}
lappend lines "cells $cells"
lappend lines "scan_flops $scan_flops"
lappend lines "taps $taps"
lappend lines [format "cell_area_um2 %.1f" $cell_area]
lappend lines [format "macro_area_um2 %.1f" $macro_area]
lappend lines [format "core_area_um2 %.1f" $core_area]
lappend lines [format "core_um %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
lappend lines [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]

# Route globally for congestion
# The congestion table goes to the log, from which the make target copies it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt

# Write the report
set report [open $::env(FLOW_REPORT) w]
foreach line $lines {
  puts $report $line
  puts "place report: $line"
}
close $report
