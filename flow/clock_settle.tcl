# Clock trim on the extracted wires

set ::dbu [[ord::get_db_block] getDefUnits]
set ::balance_corner slow
set ::clock_estimate {}
source $::env(REPO_DIR)/flow/clock_heads.tcl

# Find each head's error against the mean arrival of all clock pins
# A sample of each head's sinks stands for the head, which keeps a pass over the heads to seconds.
proc settle_mean {output} {
  set sinks [sinks_below $output]
  set macros [lmap sink $sinks {
    if {[clock_kind [[$sink getInst] getMaster]] eq "macro"} { set sink } else { continue }
  }]
  if {[llength $macros] > 0} {
    set sinks $macros
  }
  set step [expr {max(1, [llength $sinks] / 16)}]
  set sum 0.0
  set taken 0
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    set sum [expr {$sum + [clock_arrival [pin_name [lindex $sinks $index]]]}]
    incr taken
  }
  return [list [expr {$sum / $taken}] [llength $sinks]]
}

proc settle_errors {heads} {
  set total 0.0
  set count 0
  set means [dict create]
  foreach head $heads {
    lassign $head kind pin output
    lassign [settle_mean $output] mean sinks
    dict set means [pin_name $pin] $mean
    set total [expr {$total + $mean * $sinks}]
    incr count $sinks
  }
  set target [expr {$total / $count}]
  set errors [dict create]
  dict for {name mean} $means {
    dict set errors $name [expr {$mean - $target}]
  }
  return [list $target $errors]
}

# Find the pad that drives a head, if any
proc settle_pad {pin} {
  set driver [driver_of [$pin getNet]]
  if {$driver eq "NULL" || ![string match clkpad* [[$driver getInst] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# Find the repeaters below a head, by level, up to the next gate
proc settle_levels {output} {
  set levels {}
  set nets [list $output]
  while {[llength $nets] > 0} {
    set level {}
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isOutputSignal] || [clock_kind [$inst getMaster]] ne "repeater"} {
          continue
        }
        lappend level $inst
        set output_pin [$inst getFirstOutput]
        if {$output_pin ne "NULL" && [$output_pin getNet] ne "NULL"} {
          lappend next [$output_pin getNet]
        }
      }
    }
    if {[llength $level] > 0} {
      lappend levels $level
    }
    set nets $next
  }
  return $levels
}

# Give a master the next threshold, faster or slower
proc settle_flavour {master faster} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $order $flavour] + ($faster ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set other $stem[lindex $order $index]
  return [expr {[[ord::get_db] findMaster $other] eq "NULL" ? "" : $other}]
}

# Take off the pad of each late head and pad it again to its aim, and pad each early one
# The pad cells land within a few ps of an aim, where the trim at global route could only take a whole pad
# off. The nets of every changed head are routed again with the ECO's other changes.
proc settle_pads {heads errors} {
  foreach head $heads {
    lassign $head kind pin output
    set name [pin_name $pin]
    set error [dict get $errors $name]
    if {abs($error) <= $::env(CLOCK_SETTLE_TOLERANCE)} {
      continue
    }
    set before [clock_arrival $name]
    set aim [expr {$before - $error}]
    set action "no pad to take off"
    if {$error > 0} {
      set pad [settle_pad $pin]
      if {$pad ne "NULL"} {
        lappend ::clock_settle_nets [[[$pad findITerm A] getNet] getName]
        remove_pad $pad $pin
        lassign [pad_head $pin $aim] count arrival
        set action "took off a pad, added $count"
      }
    } else {
      lappend ::clock_settle_nets [[$pin getNet] getName]
      lassign [pad_head $pin $aim] count arrival
      set action "added $count pads"
    }
    utl::info FLW 998 [format "Clock settle: %-52s %-4s %+6.1f ps, %s, now %+.1f ps" $name $kind $error $action \
      [expr {[clock_arrival $name] - $before + $error}]]
  }
}

# Move a head still outside the tolerance by the thresholds of its repeaters, a level at a time
# A late head takes faster repeaters and an early one slower, from the head down, while that brings it
# nearer the mean. A root's own buffer counts as its first level.
proc settle_repeaters {heads errors} {
  foreach head $heads {
    lassign $head kind pin output
    set name [pin_name $pin]
    set error [dict get $errors $name]
    if {abs($error) <= $::env(CLOCK_SETTLE_TOLERANCE)} {
      continue
    }
    set faster [expr {$error > 0}]
    set levels [settle_levels $output]
    if {$kind eq "root"} {
      set levels [linsert $levels 0 [list [$pin getInst]]]
    }
    set before [lindex [settle_mean $output] 0]
    set swapped 0
    foreach level $levels {
      set arrival [lindex [settle_mean $output] 0]
      set changes {}
      foreach inst $level {
        set master [[$inst getMaster] getName]
        set other [settle_flavour $master $faster]
        if {$other ne ""} {
          lappend changes [list [$inst getName] $master $other]
        }
      }
      if {[llength $changes] == 0} {
        break
      }
      foreach change $changes {
        lassign $change cell master other
        replace_cell [string map {\\ ""} $cell] $other
      }
      set moved [expr {[lindex [settle_mean $output] 0] - $arrival}]
      set remaining [expr {$error + ($arrival - $before) + $moved}]
      if {abs($remaining) >= abs($error + ($arrival - $before))} {
        foreach change $changes {
          lassign $change cell master other
          replace_cell [string map {\\ ""} $cell] $master
        }
        break
      }
      incr swapped [llength $changes]
      if {abs($remaining) <= $::env(CLOCK_SETTLE_TOLERANCE)} {
        break
      }
    }
    if {$swapped > 0} {
      utl::info FLW 998 [format "Clock settle: %-52s %-4s %+6.1f ps, %d repeaters %s, now %+.1f ps" $name $kind \
        $error $swapped [expr {$faster ? "faster" : "slower"}] [expr {[lindex [settle_mean $output] 0] - $before + $error}]]
    }
  }
}

# Settle in passes, since the repeaters of a head also move the gates that hang below them
set heads [find_heads]
lassign [settle_errors $heads] target errors
utl::info FLW 997 [format "Clock settle: mean arrival %.1f ps at %s on the extracted wires." $target $::balance_corner]
set ::clock_settle_nets {}
keep_clock_tree 0
for {set pass 1} {$pass <= 3} {incr pass} {
  settle_pads $heads [lindex [settle_errors $heads] 1]
  settle_repeaters $heads [lindex [settle_errors $heads] 1]
}
# Pad the registers beside macro gates
# A root with macros below is timed by its macros, so its own registers are settled apart, a net at a time,
# as the balance padded them.
lassign [settle_errors $heads] target errors
foreach head $heads {
  lassign $head kind pin output
  set register_pins [dict create]
  set macros 0
  foreach sink [sinks_below $output] {
    if {[clock_kind [[$sink getInst] getMaster]] eq "macro"} {
      incr macros
    } else {
      dict lappend register_pins [[$sink getNet] getName] $sink
    }
  }
  if {$kind ne "root" || $macros == 0} {
    continue
  }
  dict for {net pins} $register_pins {
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $pins {clock_arrival [pin_name $sink]}]] / [llength $pins]}]
    if {$mean - $target >= -$::env(CLOCK_SETTLE_TOLERANCE)} {
      continue
    }
    lappend ::clock_settle_nets $net
    lassign [pad_pins $pins $target] count arrival
    utl::info FLW 998 [format "Clock settle: %d registers on %-36s %+6.1f ps, added %d pads, now %+.1f ps" \
      [llength $pins] $net [expr {$mean - $target}] $count [expr {$arrival - $target}]]
  }
}
keep_clock_tree 1
lassign [settle_errors $heads] target errors
set worst 0.0
dict for {name error} $errors {
  if {abs($error) > abs($worst)} {
    set worst $error
  }
  if {abs($error) > $::env(CLOCK_SETTLE_TOLERANCE)} {
    utl::info FLW 993 [format "Clock settle: %-52s still %+.1f ps from the mean." $name $error]
  }
}
utl::info FLW 999 [format "Clock settle: mean arrival %.1f ps, worst head %+.1f ps from it." $target $worst]
