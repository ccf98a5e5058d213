# Clock tree balance

set block [ord::get_db_block]
set ::dbu [$block getDefUnits]
set ::balance_corner slow
set ::clock_estimate {estimate_parasitics -placement}
source $::env(REPO_DIR)/flow/clock_heads.tcl
set heads [find_heads]

# Time each head's own subtree
set pads [dict create]
{*}$::clock_estimate
set ::subtrees [dict create]
foreach head $heads {
  lassign $head kind pin output
  lassign [sinks_arrival $output] mean count
  dict set ::subtrees [pin_name $pin] [expr {$mean - [clock_arrival [pin_name $pin]]}]
  dict set counts [pin_name $pin] $count
}

# Find the trunk nets
# These are the nets from the trunk buffer down to the roots, which a gate may be moved to.
set trunk_nets {}
foreach net [$block getNets] {
  if {[string match clknet_trunk* [$net getName]] && ![string match clknet_trunk_input* [$net getName]]} {
    lappend trunk_nets $net
  }
}

# Find the latest arrival that every head can reach
# A root's arrival is fixed by the trunk. A gate can move up its branch to the trunk.
set target 0.0
foreach head $heads {
  lassign $head kind pin output
  set name [pin_name $pin]
  if {$kind eq "root"} {
    set reach [expr {[clock_arrival $name] + [dict get $::subtrees $name]}]
  } else {
    set earliest ""
    foreach net $trunk_nets {
      set time [clock_arrival [pin_name [driver_of $net]]]
      if {$earliest eq "" || $time < $earliest} {
        set earliest $time
      }
    }
    set reach [expr {$earliest + [dict get $::subtrees $name]}]
  }
  if {$reach > $target} {
    set target $reach
    set latest $name
  }
}
utl::info FLW 982 [format "Clock balance: target arrival %.1f ps at %s, set by %s." $target $::balance_corner $latest]

# Move each gate up its branch until it is early enough for the target
proc move_gates {heads target} {
  foreach head $heads {
    lassign $head kind pin output
    if {$kind ne "gate"} {
      continue
    }
    set name [pin_name $pin]
    set aim [expr {$target - [dict get $::subtrees $name]}]
    set arrival [clock_arrival $name]
    foreach net [lrange [branch_nets $pin] 1 end] {
      if {$arrival <= $aim + $::env(CLOCK_BALANCE_TOLERANCE)} {
        break
      }
      $pin disconnect
      $pin connect $net
      {*}$::clock_estimate
      set arrival [clock_arrival $name]
    }
  }
}
move_gates $heads $target

# Find the target again, since the moved gates load the trunk
set target 0.0
foreach head $heads {
  lassign $head kind pin output
  set name [pin_name $pin]
  set reach [expr {[clock_arrival $name] + [dict get $::subtrees $name]}]
  if {$reach > $target} {
    set target $reach
    set latest $name
  }
}
utl::info FLW 985 [format "Clock balance: target arrival %.1f ps once gates are moved, set by %s." $target $latest]

# Pad the roots first, then move and pad the gates, which may hang below them
# A second round mends heads that later moves and pads made late or left early.
for {set round 1} {$round <= 2} {incr round} {
  foreach kind_wanted {root gate} {
    if {$kind_wanted eq "gate"} {
      move_gates $heads $target
    }
    foreach head $heads {
      lassign $head kind pin output
      if {$kind ne $kind_wanted} {
        continue
      }
      set name [pin_name $pin]
      set aim [expr {$target - [dict get $::subtrees $name]}]
      lassign [pad_head $pin $aim] count arrival
      dict incr pads $name $count
    }
  }
}

# Pad the registers beside macro gates
# A root with macros below is balanced on its macros, which come a gate's delay after its own registers.
# The registers of each net below it are padded together until they reach the target, as every head's
# registers do.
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

foreach head $heads {
  lassign $head kind pin output
  if {$kind ne "root"} {
    continue
  }
  set macro_pins {}
  set register_pins [dict create]
  foreach sink [sinks_below $output] {
    if {[clock_kind [[$sink getInst] getMaster]] eq "macro"} {
      lappend macro_pins $sink
    } else {
      dict lappend register_pins [[$sink getNet] getName] $sink
    }
  }
  if {[llength $macro_pins] == 0} {
    continue
  }
  dict for {net pins} $register_pins {
    lassign [pad_pins $pins $target] count arrival
    utl::info FLW 986 [format "Clock balance: %d registers on %s at %.1f for %.1f, %d pads." \
      [llength $pins] $net $arrival $target $count]
  }
}

# Report each head
foreach head $heads {
  lassign $head kind pin output
  set name [pin_name $pin]
  set aim [expr {$target - [dict get $::subtrees $name]}]
  utl::info FLW 984 [format "Clock balance: %-52s %-4s %5d sinks, subtree %5.1f, head at %5.1f for %5.1f, %d pads, on %s" \
    $name $kind [dict get $counts $name] [dict get $::subtrees $name] [clock_arrival $name] $aim \
    [dict get $pads $name] [[$pin getNet] getName]]
}

# Keep the trunk, the roots and the pads as built
keep_clock_tree 1
