# Clock tree balance

set block [ord::get_db_block]
set ::dbu [$block getDefUnits]
set ::balance_corner slow
set ::clock_estimate {estimate_parasitics -placement}
source $::env(REPO_DIR)/flow/clock_heads.tcl

# Take the early regions' subtrees to SLVT
# The store's subtree reaches the 16 macros across the die through their gates and sets the target that
# every other head is padded up to, so each ps taken off it saves pads on the rest of the tree.
set faster 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clkroot_([a-z]+)[0-9]*$} $name -> region] || $region ni $::env(CLOCK_EARLY_REGIONS)} {
    continue
  }
  set cells [list $inst]
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      set load [$pin getInst]
      if {[$pin isOutputSignal]} {
        continue
      }
      set kind [clock_kind [$load getMaster]]
      if {$kind eq "repeater"} {
        lappend cells $load
      }
      if {$kind eq "repeater" || ($kind eq "gate" && [macro_gate $load])} {
        lappend nets [[$load getFirstOutput] getNet]
      }
    }
  }
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} other] && [[ord::get_db] findMaster $other] ne "NULL"} {
      $cell swapMaster [[ord::get_db] findMaster $other]
      incr faster
    }
  }
}
utl::info FLW 960 "Clock balance: $faster cells of the early regions' subtrees taken to SLVT."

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
    unpad_head $pin $aim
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
# Later rounds mend heads that later moves and pads made late or left early. A late head loses pads
# before it is padded again.
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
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
      dict incr pads $name [expr {-[unpad_head $pin $aim]}]
      lassign [pad_head $pin $aim] count arrival
      dict incr pads $name $count
    }
  }
}

# Remove pads that drive nothing
# A gate moved up its branch leaves the pads below the new net behind.
set dead 0
while 1 {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkpad* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr dead
      set found 1
    }
  }
  if {!$found} {
    break
  }
}
{*}$::clock_estimate
utl::info FLW 961 "Clock balance: $dead pads that drove nothing removed."

# Pad the registers beside macro gates
# A root with macros below is balanced on its macros, which come a gate's delay after its own registers.
# The registers of each net below it are padded together until they reach the target, as every head's
# registers do.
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
