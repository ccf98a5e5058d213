# Pins by edge

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Pins go on M4 on the west and east edges and on M5 on the north and south edges
set ::pin_layers {west M4 east M4 south M5 north M5}

# Expand buses into bits, lowest bit first
proc port_bits {block patterns} {
  set bits {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend matched [list $index $name]
      }
    }
    if {[llength $matched] == 0} {
      utl::error FLW 931 "No port matches $pattern."
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# Spread pins evenly along one stretch of an edge
proc spread_pins {block edge from to patterns} {
  set bits [port_bits $block $patterns]
  set step [expr {($to - $from) / [llength $bits]}]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set position [expr {$from + $step / 2.0}]
  foreach bit $bits {
    switch $edge {
      west {set location [list [expr {double([$die xMin]) / $dbu}] $position]}
      east {set location [list [expr {double([$die xMax]) / $dbu}] $position]}
      south {set location [list $position [expr {double([$die yMin]) / $dbu}]]}
      north {set location [list $position [expr {double([$die yMax]) / $dbu}]]}
    }
    set layer [dict get $::pin_layers $edge]
    place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Find the macro-free stretches of the north and south edges
set macro_left $core_right
set macro_right $core_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set macro_left [expr {min($macro_left, double([$box xMin]) / $dbu)}]
    set macro_right [expr {max($macro_right, double([$box xMax]) / $dbu)}]
  }
}
if {$macro_left >= $macro_right} {
  utl::error FLW 932 "Pins need the macros placed first."
}
set clearance 2.0
set west_free_right [expr {$macro_left - $clearance}]
set east_free_left [expr {$macro_right + $clearance}]

# Place samples west, reader 0 below reader 1
set middle [expr {($core_bottom + $core_top) / 2.0}]
spread_pins $block west $core_bottom $middle {smp_rd0}
spread_pins $block west $middle $core_top {smp_rd1}

# Place equalized outputs east
spread_pins $block east $core_bottom $core_top {eq_sample eq_decision}

# Place head and zone select north-west, register port north-east
spread_pins $block north $core_left $west_free_right {hz_head hz_zone hz_switch hz_ready}
spread_pins $block north $east_free_left $core_right {clk_reg rst_reg_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}

# Place the core clock at the middle of the south edge
# It crosses the south macro row on M5 and above, where the macros have no obstruction.
place_pin -pin_name clk_core -layer [dict get $::pin_layers south] \
  -location [list [expr {($die_left + $die_right) / 2.0}] $die_bottom] -force_to_die_boundary

# Place reset and scan south, beside the macro row
spread_pins $block south $core_left $west_free_right {rst_core_n scan_en scan_mode scan_in}
spread_pins $block south $east_free_left $core_right {scan_out}

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 933 "Ports without a pin: [lrange $unplaced 0 9]"
}
