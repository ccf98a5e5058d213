# Clock tree trim on global routes

set block [ord::get_db_block]
set ::dbu [$block getDefUnits]
set ::balance_corner slow
set ::clock_estimate {estimate_parasitics -global_routing}
source $::env(REPO_DIR)/flow/clock_heads.tcl
set heads [find_heads]
keep_clock_tree 0

# Find each head's error against the mean arrival of all clock pins
proc head_errors {heads} {
  set total 0.0
  set count 0
  set means [dict create]
  foreach head $heads {
    lassign $head kind pin output
    lassign [sinks_arrival $output] mean sinks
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
proc head_pad {pin} {
  set driver [driver_of [$pin getNet]]
  if {$driver eq "NULL" || ![string match clkpad* [[$driver getInst] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

{*}$::clock_estimate
lassign [head_errors $heads] target errors
utl::info FLW 990 [format "Clock trim: mean arrival %.1f ps at %s on global routes." $target $::balance_corner]
global_route -start_incremental

# Take a pad off each late head, or pad each early one, where that brings it nearer the mean
# A head is left alone within the trim tolerance, since a pad step is 14 ps or more.
foreach head $heads {
  lassign $head kind pin output
  set name [pin_name $pin]
  set error [dict get $errors $name]
  set action kept
  if {$error > $::env(CLOCK_TRIM_TOLERANCE)} {
    set pad [head_pad $pin]
    if {$pad ne "NULL"} {
      set cell [[$pad getMaster] getName]
      set before [clock_arrival $name]
      remove_pad $pad $pin
      set after [clock_arrival $name]
      if {abs($error - ($before - $after)) < abs($error)} {
        set action "took off a $cell pad"
      } else {
        set place [[$pin getInst] getLocation]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
          -location [list [expr {double([lindex $place 0]) / $::dbu}] [expr {double([lindex $place 1]) / $::dbu}]] \
          -buffer_name clkpad -net_name clknet_pad
        {*}$::clock_estimate
      }
    }
  } elseif {$error < -$::env(CLOCK_TRIM_TOLERANCE)} {
    set arrival [clock_arrival $name]
    lassign [pad_head $pin [expr {$arrival - $error}]] count arrival
    if {$count > 0} {
      set action "added $count pads"
    }
  }
  utl::info FLW 991 [format "Clock trim: %-52s %-4s %+6.1f ps, %s" $name $kind $error $action]
}

# Legalize the pads and route their nets
detailed_placement
global_route -end_incremental
{*}$::clock_estimate
lassign [head_errors $heads] target errors
set worst 0.0
dict for {name error} $errors {
  if {abs($error) > abs($worst)} {
    set worst $error
  }
}
utl::info FLW 992 [format "Clock trim: mean arrival %.1f ps, worst head %+.1f ps from it." $target $worst]
keep_clock_tree 1

# Repair what the trim moved, and hold
# The flow's repair at global route ran before the trim, so paths whose clocks the trim moved are timed
# and repaired again to the same margins. Hold is repaired here for the first time, once the heads stand
# where they will be routed. The repair also pads ends that meet the margin narrowly, for coupling and
# variation that sign-off does not model, and that padding is kept.
global_route -start_incremental
repair_timing_helper
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
