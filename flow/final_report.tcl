# Final report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Read the extracted wires at each corner
# The stock report reads the SPEF for one corner only, which leaves hold at the fast corner a few ps off.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lines {}

# Measure slack at both corners
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  lappend lines [format "setup_worst_slack_%s_ps %.1f" $corner $setup]
  lappend lines [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
  lappend lines [format "hold_worst_slack_%s_ps %.1f" $corner $hold]
  lappend lines [format "hold_tns_%s_ps %.1f" $corner [sta::total_negative_slack -min -corner $corner]]
}

# Count cells and area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set taps 0
set fillers 0
set filler_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    incr taps
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    incr fillers
    set filler_area [expr {$filler_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
lappend lines "cells $cells"
lappend lines "taps $taps"
lappend lines "fillers_and_decaps $fillers"
lappend lines [format "cell_area_um2 %.1f" $cell_area]
lappend lines [format "macro_area_um2 %.1f" $macro_area]
lappend lines [format "core_area_um2 %.1f" $core_area]
lappend lines [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]

# Sum the routed wire of signal and clock nets
set signal_wire 0
set clock_wire 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_wire [$wire getLength]
  } else {
    incr signal_wire [$wire getLength]
  }
}
lappend lines [format "signal_wire_um %.0f" [expr {double($signal_wire) / $dbu}]]
lappend lines [format "clock_wire_um %.0f" [expr {double($clock_wire) / $dbu}]]

# Write the report
set report [open $::env(FLOW_REPORT) w]
foreach line $lines {
  puts $report $line
  puts "final report: $line"
}
close $report
