# Store macro rows

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the store macros by master
set macro_master fakeram_256x64
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {g_bank\D{0,3}(\d+).*g_slice\D{0,3}(\d+)} [$inst getName] -> bank slice]} {
    utl::error FLW 921 "No bank and slice in macro name [$inst getName]."
  }
  if {[dict exists $macros $slice $bank]} {
    utl::error FLW 922 "Two macros for bank $bank of slice $slice."
  }
  dict set macros $slice $bank $inst
}
foreach slice {0 1 2 3} {
  foreach bank {0 1 2 3} {
    if {![dict exists $macros $slice $bank]} {
      utl::error FLW 923 "No macro for bank $bank of slice $slice."
    }
  }
}

# Read macro and grid sizes
set master [[dict get $macros 0 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set macro_grid 2.16

# Lay out a row
# A pair is two macros back to back, pins facing out. The second macro starts one site beyond the
# next site, so that the gap between their M4 obstructions (0.074 um) meets the 0.072 um spacing of
# wide M4; a gap of 0.02 um broke it.
# Channels between pairs are 17 um so that rows in them stay 15 um long inside 1 um keep-outs.
set slot_width [expr {ceil($macro_width / $site_width - 1e-6) * $site_width}]
set pair_width [expr {2 * $slot_width + $site_width}]
set channel [expr {round(17.0 / $site_width) * $site_width}]
set row_length [expr {4 * $pair_width + 3 * $channel}]

# Give the east strip twice the width of the west one
set west_strip [expr {floor(($core_right - $core_left - $row_length) / 3.0 / $site_width) * $site_width}]
if {$west_strip < 15.0} {
  utl::error FLW 924 "West strip of [format %.2f $west_strip] um leaves rows under 14 um beside the macros."
}
set row_left [expr {$core_left + $west_strip}]

# Stand the rows against the core edges
set south_y $core_bottom
set north_y [expr {$core_bottom + floor(($core_top - $core_bottom - $macro_height) / $macro_grid + 1e-6) * $macro_grid}]

# Place the macros
# Reader 1 (slices 2 and 3) takes the north row and reader 0 (slices 0 and 1) the south row.
set rows [list $north_y {2 3} $south_y {0 1}]
foreach {y slices} $rows {
  set x $row_left
  foreach slice $slices {
    foreach {west_bank east_bank} {0 1 2 3} {
      set west [dict get $macros $slice $west_bank]
      set east [dict get $macros $slice $east_bank]
      place_macro -macro_name [$west getName] -location [list $x $y] -orientation R0 -exact
      place_macro -macro_name [$east getName] -location [list [expr {$x + $slot_width + $site_width}] $y] -orientation MY -exact
      $west setPlacementStatus FIRM
      $east setPlacementStatus FIRM
      set x [expr {$x + $pair_width + $channel}]
    }
  }
}

# Report the rows
utl::info FLW 925 [format "Macro rows: west strip %.2f um, row %.2f um, east strip %.2f um, channels %.2f um, north row at %.2f um." \
  $west_strip $row_length [expr {$core_right - $row_left - $row_length}] $channel $north_y]
