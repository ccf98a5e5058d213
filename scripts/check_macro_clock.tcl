# Store macro clock feeds

set store u_store
set misses 0
set macro_count 0
set reaches [dict create]

proc unit {name} {
  set dot [string first . $name]
  if {$dot < 0} {
    return top
  }
  return [string range $name 0 [expr {$dot - 1}]]
}

proc plural {count noun} {
  return [expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}]
}

proc counts {units} {
  if {[dict size $units] == 0} {
    return none
  }
  return [join [lmap {name count} [lsort -stride 2 $units] {format "%s %d" $name $count}] ", "]
}

proc net_pins {net direction} {
  return [get_pins -quiet -of_objects $net -filter "direction == $direction"]
}

# Name the driver of a net, an instance or a port
proc net_driver {net} {
  set drivers [net_pins $net output]
  if {[llength $drivers] == 1} {
    return [lindex $drivers 0]
  }
  if {[llength $drivers] > 1} {
    error "net [get_full_name $net] has [llength $drivers] drivers"
  }
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $ports] == 0} {
    error "net [get_full_name $net] has no driver"
  }
  return ""
}

# The store macros have a memory view
proc is_macro {cell} {
  return [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
}

proc is_repeater {cell} {
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc repeater_input {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] != 1} {
    error "repeater [get_full_name $cell] has [llength $inputs] inputs"
  }
  return [get_nets -of_objects [lindex $inputs 0]]
}

proc gate_clock {gate} {
  set clocks [get_pins -of_objects $gate -filter "is_clock == 1"]
  if {[llength $clocks] != 1} {
    error "clock gate [get_full_name $gate] has [llength $clocks] clock inputs"
  }
  set net [get_nets -quiet -of_objects [lindex $clocks 0]]
  if {[llength $net] == 0} {
    error "the clock pin of [get_full_name $gate] is not connected"
  }
  return $net
}

# Place a pin at the centre of its shapes, in um
proc pin_place {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "pin [get_full_name $pin] has no shape"
  }
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {$x / $scale}] [expr {$y / $scale}]]
}

# Follow a clock pin up to its port, through clock gates and cells of one clocked input
# A clock gate passes its clock as it is. Any other cell must have arcs from one input only, all of one
# sense, or its inversion is not known.
proc clock_sense {pin} {
  set inverters {}
  set net [get_nets -of_objects $pin]
  for {set level 0} {$level < 200} {incr level} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list [get_full_name [get_ports -of_objects $net]] $inverters ""]
    }
    set cell [get_property $driver instance]
    if {[get_property $cell is_clock_gate]} {
      set net [gate_clock $cell]
      continue
    }
    set arcs {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set senses [lsort -unique [lmap edge [get_timing_edges -from $input -to $driver] {$edge sense}]]
      if {[llength $senses] > 0} {
        lappend arcs $input $senses
      }
    }
    lassign $arcs input senses
    set net {}
    if {[llength $arcs] == 2 && $senses in {positive_unate negative_unate}} {
      set net [get_nets -quiet -of_objects $input]
    }
    if {[llength $net] == 0} {
      return [list "" $inverters "clock passes [get_full_name $cell], whose inversion is not known"]
    }
    if {$senses eq "negative_unate"} {
      lappend inverters [get_full_name $cell]
    }
  }
  error "the clock of [get_full_name $pin] passes more than 200 cells"
}

# Tell whether a pin is on a register, not a port, macro or clock gate
proc is_register {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set cell [get_property $pin instance]
  return [expr {[get_property $cell is_sequential] && ![is_macro $cell] && ![get_property $cell is_clock_gate]}]
}

# Collect the registers clocked below a net, through repeaters and clock gates, macros left out
proc registers_below {feed} {
  set registers [dict create]
  set others 0
  set queue [list $feed]
  set seen [dict create [get_full_name $feed] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach pin [net_pins $net input] {
      set cell [get_property $pin instance]
      if {[is_macro $cell]} {
        continue
      }
      if {[is_repeater $cell] || [get_property $cell is_clock_gate]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next] == 1 && ![dict exists $seen [get_full_name $next]]} {
            dict set seen [get_full_name $next] 1
            lappend queue $next
          }
        }
      } elseif {[get_property $cell is_sequential] && [get_property $pin is_register_clock]} {
        dict set registers [get_full_name $cell] 1
      } else {
        incr others
      }
    }
  }
  return [list $registers $others]
}

# Sort the loads below a gate's output, through repeaters only, and sum their routed wire in um
proc gate_loads {gated} {
  global store
  set loads [dict create macros 0 strangers 0 registers 0 repeaters 0 others 0 wire 0.0 unrouted 0]
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set queue [list $gated]
  set seen [dict create [get_full_name $gated] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} {
      dict incr loads unrouted
    } else {
      dict set loads wire [expr {[dict get $loads wire] + [$wire getLength] / $scale}]
    }
    foreach pin [net_pins $net input] {
      set cell [get_property $pin instance]
      if {[is_macro $cell]} {
        dict incr loads [expr {[unit [get_full_name $cell]] eq $store ? "macros" : "strangers"}]
      } elseif {[is_repeater $cell]} {
        dict incr loads repeaters
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next] == 1 && ![dict exists $seen [get_full_name $next]]} {
            dict set seen [get_full_name $next] 1
            lappend queue $next
          }
        }
      } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate] \
          && [get_property $pin is_register_clock]} {
        dict incr loads registers
      } else {
        dict incr loads others
      }
    }
  }
  return $loads
}

proc run_checks {} {
  global store misses macro_count reaches

  # Read the inputs
  foreach name {CHECK_DEF CHECK_LEFS CHECK_SLOW_LIBS CHECK_GATE_REACH} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "$name is not set"
    }
  }
  foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_SLOW_LIBS)] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  set reach_limit [string trim $::env(CHECK_GATE_REACH)]
  if {![string is double -strict $reach_limit] || $reach_limit <= 0} {
    error "CHECK_GATE_REACH is no distance: $reach_limit"
  }

  # Load the layout
  puts "check_macro_clock: reading $::env(CHECK_DEF)"
  foreach lib $::env(CHECK_SLOW_LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  if {[ord::get_db_block] eq "NULL"} {
    error "no design in $::env(CHECK_DEF)"
  }
  set macros [lsort [lmap cell [get_cells *] {
    if {[is_macro $cell]} { get_full_name $cell } else { continue }
  }]]
  set macro_count [llength $macros]
  if {$macro_count == 0} {
    error "no macro in $::env(CHECK_DEF)"
  }
  puts "check_macro_clock: $macro_count macros"

  foreach name $macros {
    set macro [get_cells $name]
    set clock_pins [get_pins -quiet -of_objects $macro -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
      error "$name has [llength $clock_pins] clock pins"
    }
    set clock_pin [lindex $clock_pins 0]
    set net [get_nets -quiet -of_objects $clock_pin]
    if {[llength $net] == 0} {
      error "the clock pin of $name is not connected"
    }

    # Walk up the macro's clock through repeaters to its gate
    set gate ""
    set chain 0
    while 1 {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set cell [get_property $driver instance]
      if {[get_property $cell is_clock_gate]} {
        set gate $cell
        break
      }
      if {![is_repeater $cell]} {
        break
      }
      set net [repeater_input $cell]
      if {[incr chain] > 100} {
        error "the clock of $name passes more than 100 buffers in a row"
      }
    }

    # Sort the gate's loads, measure its reach and take its clock input
    # The reach runs from the gate's output pin to the macro's clock pin along x and y.
    set start [get_nets -of_objects $clock_pin]
    set gate_text none
    if {$gate ne ""} {
      set loads [gate_loads $net]
      lassign [pin_place $driver] gate_x gate_y
      lassign [pin_place $clock_pin] pin_x pin_y
      set reach [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]
      dict set reaches $name $reach
      set start [gate_clock $gate]
      set parts [list [plural [dict get $loads macros] macro] [plural [dict get $loads registers] register]]
      if {[dict get $loads strangers] > 0} {
        lappend parts "[plural [dict get $loads strangers] macro] of other units"
      }
      if {[dict get $loads others] > 0} {
        lappend parts [plural [dict get $loads others] "other load"]
      }
      lappend parts [plural [dict get $loads repeaters] repeater]
      if {[dict get $loads unrouted] > 0} {
        lappend parts "[plural [dict get $loads unrouted] net] unrouted"
      } else {
        lappend parts [format "%.1f um of wire" [dict get $loads wire]]
      }
      set gate_text [format "%s at %.2f um (%s)" [get_full_name $gate] $reach [join $parts {, }]]
    }

    # Count the inversions from the clock port
    lassign [clock_sense $clock_pin] port inverters sense_fault

    # Find the registers that exchange data with the macro
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs $clock_pin]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set data {}
    if {[llength $inputs] > 0} {
      foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[is_register $pin]} {
          dict set data [get_full_name [get_property $pin instance]] 1
        }
      }
    }
    if {[llength $outputs] > 0} {
      foreach pin [get_fanout -from $outputs -endpoints_only] {
        if {[is_register $pin]} {
          dict set data [get_full_name [get_property $pin instance]] 1
        }
      }
    }
    # Walk up from the gate, or the macro if it has none, to the lowest net that clocks a data register
    # Padded store registers can take a leaf of their own, so a net that clocks only store registers
    # and none of the macro's data registers is passed on the way up.
    set net $start
    set chain 0
    while 1 {
      lassign [registers_below $net] registers others
      if {[dict size $registers] > 0} {
        set strange 0
        set found 0
        foreach register [dict keys $registers] {
          if {[unit $register] ne $store} {
            incr strange
          } elseif {[dict exists $data $register]} {
            incr found
          }
        }
        if {$strange > 0 || $found > 0} {
          break
        }
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set cell [get_property $driver instance]
      if {![is_repeater $cell]} {
        break
      }
      set net [repeater_input $cell]
      if {[incr chain] > 100} {
        error "the clock of $name passes more than 100 buffers in a row"
      }
    }
    set feed $net
    set driver [net_driver $feed]
    if {$driver eq ""} {
      set driver_name "port [get_full_name [get_ports -of_objects $feed]]"
    } else {
      set driver_name [get_full_name [get_property $driver instance]]
    }
    set units {}
    foreach register [dict keys $registers] {
      dict incr units [unit $register]
    }

    # Find a clock gate between the feed net and the clock port
    # A second gate above the bank gate would stop the macro in accesses that the second gate's registers skip.
    set upper_gate ""
    set net $feed
    for {set level 0} {$level < 200} {incr level} {
      set upper [net_driver $net]
      if {$upper eq ""} {
        break
      }
      set cell [get_property $upper instance]
      if {[get_property $cell is_clock_gate]} {
        set upper_gate [get_full_name $cell]
        break
      }
      if {![is_repeater $cell]} {
        break
      }
      set net [repeater_input $cell]
    }

    set data_units {}
    foreach register [dict keys $data] {
      dict incr data_units [unit $register]
    }
    set clocked_data 0
    foreach register [dict keys $registers] {
      if {[dict exists $data $register] && [unit $register] eq $store} {
        incr clocked_data
      }
    }

    # Judge the gate and the feed
    # A gate that also clocks registers opens in their cycles, not in the bank's accesses. A macro's gate
    # stands at its clock pin, so it drives that macro alone.
    set reasons {}
    if {$gate eq ""} {
      lappend reasons "no clock gate"
    } else {
      if {[dict get $loads registers] > 0} {
        lappend reasons "gate clocks [plural [dict get $loads registers] register]"
      }
      if {[dict get $loads macros] > 1} {
        lappend reasons "gate clocks [plural [dict get $loads macros] macro], not its own alone"
      }
      if {[dict get $loads strangers] > 0} {
        lappend reasons "gate clocks [plural [dict get $loads strangers] macro] of other units"
      }
      if {[dict get $loads others] > 0} {
        lappend reasons "gate drives [plural [dict get $loads others] "other load"]"
      }
      if {$reach > $reach_limit} {
        lappend reasons [format "gate stands %.2f um from the clock pin, over %s um" $reach $reach_limit]
      }
    }
    if {$sense_fault ne ""} {
      lappend reasons $sense_fault
    } elseif {[llength $inverters] % 2 == 1} {
      lappend reasons "clock inverted by [join $inverters {, }]"
    }
    if {[dict size $registers] == 0} {
      lappend reasons "no register"
    }
    set strangers [lsearch -all -inline -not -exact [dict keys $units] $store]
    if {[llength $strangers] > 0} {
      lappend reasons "clocks [join $strangers {, }]"
    }
    if {[dict size $registers] > 0 && $clocked_data == 0} {
      lappend reasons "no data register of the macro"
    }
    if {$upper_gate ne ""} {
      lappend reasons "gate behind clock gate $upper_gate"
    }
    set verdict ok
    if {[llength $reasons] > 0} {
      set verdict MISS
      incr misses
    }
    set inversions "inversions not counted"
    if {$sense_fault eq ""} {
      set inversions "[plural [llength $inverters] inversion] from port $port"
    }
    set line [format "  %-4s %s: gate %s, feed %s (driver %s, %s), %s (%s), %d of %d data registers (%s), %s" \
      $verdict $name $gate_text [get_full_name $feed] $driver_name [plural $chain buffer] \
      [plural [dict size $registers] register] [counts $units] $clocked_data [dict size $data] [counts $data_units] \
      $inversions]
    if {$others > 0} {
      append line ", $others other loads"
    }
    if {[llength $reasons] > 0} {
      append line "; [join $reasons {; }]"
    }
    puts $line
  }
}

if {[catch run_checks message]} {
  puts "check_macro_clock: FAIL, cannot check: $message"
  exit 2
}
if {[dict size $reaches] > 0} {
  set order [lsort -real -stride 2 -index 1 $reaches]
  puts [format "check_macro_clock: gates %.2f to %.2f um from their macros' clock pins, worst %s, bound %s um" \
    [lindex $order 1] [lindex $order end] [lindex $order end-1] [string trim $::env(CHECK_GATE_REACH)]]
}
if {$misses > 0} {
  puts "check_macro_clock: FAIL, $misses of $macro_count macros miss"
  exit 1
}
puts "check_macro_clock: PASS, $macro_count macros clocked through macro gates fed beside their own $store registers"
exit 0
