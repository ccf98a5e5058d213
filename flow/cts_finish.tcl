# Clock tree finish

set block [ord::get_db_block]

# Read a master's kind from Liberty
proc master_kind {master_name} {
  global master_kinds
  if {![info exists master_kinds($master_name)]} {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    set kind other
    if {$cell ne ""} {
      if {[get_property $cell is_clock_gate]} {
        set kind gate
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind repeater
      } elseif {[get_property $cell is_sequential]} {
        set kind register
      }
    }
    set master_kinds($master_name) $kind
  }
  return $master_kinds($master_name)
}

# Find the register leaves of a clock
# A leaf is a net of the ungated tree, reached through buffers and inverters, that clocks a register.
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set clocks_register 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      switch [master_kind [[$inst getMaster] getName]] {
        repeater {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        register {
          set clocks_register 1
        }
      }
    }
    if {$clocks_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Find the driver of a net
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# Hang the macros on the register tree
# Each macro gets a buffer of its own, of the same cell as the nearest leaf driver and fed from the same
# net, so that it is clocked with the registers around it without loading their leaf.
set dbu [$block getDefUnits]
set macro_pins {}
foreach macro_pin [get_pins -quiet */clk] {
  dict set macro_pins [string map {\\ ""} [get_full_name $macro_pin]] $macro_pin
}
set leaves_by_clock {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name net_name
  if {![dict exists $leaves_by_clock $net_name]} {
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
      utl::error FLW 963 "Clock net $net_name of macro $inst_name is gone after the tree."
    }
    dict set leaves_by_clock $net_name [register_leaves $root]
  }
  set leaves [dict get $leaves_by_clock $net_name]
  if {[llength $leaves] == 0} {
    utl::error FLW 964 "Clock net $net_name has no register leaf for macro $inst_name."
  }

  # Find the nearest leaf driver
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  set nearest_distance 0
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }

  # Feed the macro from the leaf driver's input
  # The buffer goes beside the pin, outside the macro, and legalization moves it into the nearest row.
  set feed NULL
  foreach term [$nearest getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      set feed [$term getNet]
    }
  }
  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {double([$macro_box xMin]) / $dbu - 2.0}]
  } else {
    set buffer_x [expr {double([$macro_box xMax]) / $dbu + 2.0}]
  }
  $pin connect $feed
  set master_name [[$nearest getMaster] getName]
  insert_buffer -buffer_cell $master_name -load_pins [dict get $macro_pins [string map {\\ ""} $inst_name]/clk] \
    -location [list $buffer_x [expr {double($pin_y) / $dbu}]] -buffer_name clkbuf_macro -net_name clknet_macro
  utl::info FLW 965 [format "Clock tree: %s fed beside %s (%s), %.1f um away." $inst_name [$nearest getName] \
    $master_name [expr {double($nearest_distance) / $dbu}]]
}

# Time the built tree
# The constraints are read again so that port delays count from the registers' mean clock arrival.
# scan_en stays free, as in the flow's constraints, so that repair also sees the shift paths.
estimate_parasitics -placement
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::env(TREE_SDC_FILE)

# Repair setup and hold at both corners
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
