# Clock tree report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

set block [ord::get_db_block]
set ::dbu [$block getDefUnits]
set ::clock_estimate {}
source $::env(REPO_DIR)/flow/clock_heads.tcl
set report [open $::env(FLOW_REPORT) w]

# Count a head's pads
proc pad_count {pin} {
  set count 0
  set net [$pin getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match clkpad* [[$driver getInst] getName]]} {
      return $count
    }
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Report the trunk and every head at both corners
foreach corner {slow fast} {
  set ::balance_corner $corner
  puts $report "clock report at $corner, extracted wires: arrival in ps"
  set trunk {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_trunk* [$inst getName]]} {
      lappend trunk $inst
    }
  }
  foreach inst $trunk {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    puts $report [format "  trunk %-28s %-22s at (%6.1f, %5.1f), output at %6.1f" $name [[$inst getMaster] getName] \
      [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [clock_arrival $name/Y]]
  }
  foreach head [find_heads] {
    lassign $head kind pin output
    set name [pin_name $pin]
    lassign [sinks_arrival $output] mean count
    set times {}
    foreach sink [sinks_below $output] {
      lappend times [clock_arrival [pin_name $sink]]
    }
    lassign [[$pin getInst] getLocation] x y
    puts $report [format "  %-4s %-52s at (%6.1f, %5.1f), %d pads, head %6.1f, %5d sinks %6.1f mean, %6.1f to %6.1f" \
      $kind $name [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [pad_count $pin] \
      [clock_arrival $name] $count $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# Count the tree's cells
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {kind pattern} {trunk clkbuf_trunk* root clkroot_* pad clkpad* subtree clkbuf_*} {
    if {[string match $pattern $name]} {
      dict incr counts $kind
      break
    }
  }
}
dict for {kind count} $counts {
  puts $report "  cells $kind $count"
}
close $report
