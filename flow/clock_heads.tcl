# Clock tree heads and pads

# Read a master's kind from Liberty
proc clock_kind {master} {
  global clock_kinds
  set name [$master getName]
  if {![info exists clock_kinds($name)]} {
    set kind other
    if {[$master isBlock]} {
      set kind macro
    } else {
      set cell [lindex [get_lib_cells -quiet */$name] 0]
      if {$cell ne ""} {
        if {[get_property $cell is_clock_gate]} {
          set kind gate
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          set kind repeater
        } elseif {[get_property $cell is_sequential]} {
          set kind register
        }
      }
    }
    set clock_kinds($name) $kind
  }
  return $clock_kinds($name)
}

# Name a database pin for the timer
proc pin_name {iterm} {
  return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Read the rising clock arrival at a pin
# The time is midway between the early and the late arrival at the balance corner.
proc clock_arrival {name} {
  with_output_to_variable text [list report_arrival -scene $::balance_corner -digits 3 [get_pins $name]]
  if {[regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  utl::error FLW 980 "Clock balance: no arrival of clk_core at $name."
}

# Tell whether a gate clocks macros alone
# A macro's own gate hangs in its root's subtree and is neither moved nor padded as a head.
proc macro_gate {inst} {
  global macro_gates
  set name [$inst getName]
  if {![info exists macro_gates($name)]} {
    set macros 0
    set others 0
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} {
        continue
      }
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          continue
        }
        set load [$pin getInst]
        switch [clock_kind [$load getMaster]] {
          repeater {
            if {[$load getFirstOutput] ne "NULL"} {
              lappend nets [[$load getFirstOutput] getNet]
            }
          }
          macro {
            incr macros
          }
          default {
            incr others
          }
        }
      }
    }
    set macro_gates($name) [expr {$macros > 0 && $others == 0}]
  }
  return $macro_gates($name)
}

# Find the clock pins below a net, through repeaters and macro gates, up to the next gate
proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      switch [clock_kind [$inst getMaster]] {
        repeater {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        gate {
          if {[macro_gate $inst]} {
            lappend nets [[$inst findITerm GCLK] getNet]
          }
        }
        register -
        macro {
          lappend sinks $pin
        }
      }
    }
  }
  return $sinks
}

# Find a pin's driver
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# Find the head pins of the tree
# A head is a region root's input or a clock gate's clock pin, with the sinks that hang below it. A macro's
# own gate is part of its root's subtree.
proc find_heads {} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkroot_* [$inst getName]]} {
      lappend heads [list root [$inst findITerm A] [[$inst getFirstOutput] getNet]]
    } elseif {[clock_kind [$inst getMaster]] eq "gate" && [[$inst findITerm CLK] getNet] ne "NULL" \
      && ![macro_gate $inst]} {
      lappend heads [list gate [$inst findITerm CLK] [[$inst getFirstOutput] getNet]]
    }
  }
  return $heads
}

# Average the arrival at a head's own sinks
# A head with macros below is timed by its macros alone, since its registers are padded to them afterwards.
proc sinks_arrival {output} {
  set sinks [sinks_below $output]
  if {[llength $sinks] == 0} {
    utl::error FLW 981 "Clock balance: no clock pin below [$output getName]."
  }
  set macros [lsearch -all -inline -exact [lmap sink $sinks {clock_kind [[$sink getInst] getMaster]}] macro]
  if {[llength $macros] > 0} {
    set sinks [lmap sink $sinks {
      if {[clock_kind [[$sink getInst] getMaster]] eq "macro"} { set sink } else { continue }
    }]
  }
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [clock_arrival [pin_name $sink]]}]
  }
  return [list [expr {$total / [llength $sinks]}] [llength $sinks]]
}

# Find a gate's branch up to the trunk
# Pad nets are left out, since a gate on a pad chain would slow the pads' own head.
proc branch_nets {pin} {
  set nets {}
  set net [$pin getNet]
  while {$net ne "NULL"} {
    if {![string match clknet_pad* [$net getName]]} {
      lappend nets $net
    }
    if {[string match clknet_trunk* [$net getName]] || [string match clknet_hub* [$net getName]]} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [clock_kind [[$driver getInst] getMaster]] ne "repeater"} {
      break
    }
    set input NULL
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input $term
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

# Take a pad buffer out again
proc remove_pad {pad pin} {
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm Y] getNet]
  $pin disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
  $pin connect $input_net
  {*}$::clock_estimate
}

# Delay a head with buffers until it is as near its aim as the pad cells allow
# Each step tries every pad cell and keeps the one that lands nearest the aim, if any comes nearer.
proc pad_head {pin aim} {
  set name [pin_name $pin]
  set inst [$pin getInst]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  set arrival [clock_arrival $name]
  set count 0
  while {$aim - $arrival > $::env(CLOCK_BALANCE_TOLERANCE)} {
    set best ""
    set best_arrival $arrival
    foreach cell $::env(CLOCK_PAD_CELLS) {
      set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location $location \
        -buffer_name clkpad -net_name clknet_pad]
      {*}$::clock_estimate
      set later [clock_arrival $name]
      remove_pad [[ord::get_db_block] findInst [get_full_name $pad]] $pin
      if {abs($later - $aim) < abs($best_arrival - $aim)} {
        set best $cell
        set best_arrival $later
      }
    }
    if {$best eq ""} {
      break
    }
    insert_buffer -buffer_cell $best -load_pins [get_pins $name] -location $location \
      -buffer_name clkpad -net_name clknet_pad
    {*}$::clock_estimate
    set arrival [clock_arrival $name]
    incr count
  }
  return [list $count $arrival]
}

# Take pads off a late head while that brings it nearer its aim
# Pads of other heads and moved gates load the branches above, so a head padded early in the balance can
# end late, and a late head then sets the hold needs of every path into it.
proc unpad_head {pin aim} {
  set name [pin_name $pin]
  set count 0
  while 1 {
    set arrival [clock_arrival $name]
    if {$arrival - $aim <= $::env(CLOCK_BALANCE_TOLERANCE)} {
      break
    }
    set driver [driver_of [$pin getNet]]
    if {$driver eq "NULL" || ![string match clkpad* [[$driver getInst] getName]]} {
      break
    }
    set pad [$driver getInst]
    set cell [[$pad getMaster] getName]
    lassign [$pad getLocation] x y
    remove_pad $pad $pin
    if {abs([clock_arrival $name] - $aim) >= abs($arrival - $aim)} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name clkpad -net_name clknet_pad
      {*}$::clock_estimate
      break
    }
    incr count
  }
  return $count
}

# Keep the trunk, the roots and the pads as built, or free them for changes
proc keep_clock_tree {keep} {
  set block [ord::get_db_block]
  set command [expr {$keep ? "set_dont_touch" : "unset_dont_touch"}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_trunk* $name] || [string match clkroot_* $name] || [string match clkhub_* $name] \
      || [string match clkpad* $name]} {
      $command [get_cells $name]
    }
  }
  foreach net [$block getNets] {
    if {[string match clknet_trunk* [$net getName]] || [string match clknet_hub* [$net getName]] \
      || [string match clknet_pad* [$net getName]]} {
      $command [get_nets [$net getName]]
    }
  }
}

# Pad a group of registers together until their mean arrival reaches an aim
proc pad_pins {pins aim} {
  set names [lmap pin $pins {pin_name $pin}]
  lassign [[[lindex $pins 0] getInst] getLocation] x y
  set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  set count 0
  while 1 {
    set arrival [expr {[tcl::mathop::+ {*}[lmap name $names {clock_arrival $name}]] / [llength $names]}]
    if {$aim - $arrival <= $::env(CLOCK_BALANCE_TOLERANCE)} {
      break
    }
    set best ""
    set best_arrival $arrival
    foreach cell $::env(CLOCK_PAD_CELLS) {
      set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $names] -location $location \
        -buffer_name clkpad -net_name clknet_pad]
      {*}$::clock_estimate
      set later [expr {[tcl::mathop::+ {*}[lmap name $names {clock_arrival $name}]] / [llength $names]}]
      set pad [[ord::get_db_block] findInst [get_full_name $pad]]
      set input_net [[$pad findITerm A] getNet]
      set output_net [[$pad findITerm Y] getNet]
      foreach pin $pins {
        $pin disconnect
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output_net
      foreach pin $pins {
        $pin connect $input_net
      }
      {*}$::clock_estimate
      if {abs($later - $aim) < abs($best_arrival - $aim)} {
        set best $cell
        set best_arrival $later
      }
    }
    if {$best eq ""} {
      break
    }
    insert_buffer -buffer_cell $best -load_pins [get_pins $names] -location $location \
      -buffer_name clkpad -net_name clknet_pad
    {*}$::clock_estimate
    incr count
  }
  return [list $count $arrival]
}
