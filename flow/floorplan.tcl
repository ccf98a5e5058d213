# Core outline from the netlist

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum cell and macro areas
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Find the row site
set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
    break
  }
}
if {$site eq ""} {
  utl::error FLW 901 "Site $::env(PLACE_SITE) not found."
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Size the core for the target utilization
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set target_area [expr {($cell_area + $macro_area) / $utilization}]
set target_height [expr {sqrt($target_area * $aspect)}]

# Round the row count so that a macro on the 2.16 um grid (rows 0.27 um, M4 tracks 0.048 um)
# can stand against the north core edge. Without this the gap above the north macros reaches 2 um.
set macro_grid 2.16
set nominal_rows [expr {int(round($target_height / $row_height))}]
set rows $nominal_rows
set best_gap 1e9
for {set candidate [expr {$nominal_rows - 4}]} {$candidate <= $nominal_rows + 4} {incr candidate} {
  set height [expr {$candidate * $row_height}]
  set gap [expr {fmod($height - $macro_height, $macro_grid)}]
  if {$gap < $best_gap - 1e-6 || (abs($gap - $best_gap) < 1e-6 && abs($candidate - $nominal_rows) < abs($rows - $nominal_rows))} {
    set best_gap $gap
    set rows $candidate
  }
}
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_height / $aspect / $site_width))}]
set derived "rows $rows, sites $sites"

# Keep the outline of the RTL freeze
# The derivation above is still reported, so that a netlist that has drifted from the outline shows.
if {[info exists ::env(CORE_ROWS)] && [info exists ::env(CORE_SITES)]} {
  set rows $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
  set core_height [expr {$rows * $row_height}]
}
set core_width [expr {$sites * $site_width}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Place the core inside the die margin
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Hand the outline to the floorplan step
# The step accepts one sizing method, so the utilization goes once it has been used here.
unset ::env(CORE_UTILIZATION)

# Report the derivation
set lines [list \
  [format "cells                %8d  %10.1f um2" $cell_count $cell_area] \
  [format "macros               %8d  %10.1f um2" $macro_count $macro_area] \
  [format "target utilization             %10.3f" $utilization] \
  [format "target core area               %10.1f um2" $target_area] \
  [format "target core height             %10.3f um" $target_height] \
  [format "rows                 %8d  %10.3f um (gap above north macros %.3f um)" $rows $core_height $best_gap] \
  [format "sites                %8d  %10.3f um" $sites $core_width] \
  "derived from the netlist: $derived" \
  [format "core area                      %10.1f um2" [expr {$core_width * $core_height}]] \
  [format "aspect width/height            %10.3f" [expr {$core_width / $core_height}]] \
  [format "start utilization              %10.3f" $start_utilization] \
  "die area   $::env(DIE_AREA)" \
  "core area  $::env(CORE_AREA)"]
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach line $lines {
  puts "outline: $line"
  puts $report $line
}
close $report
