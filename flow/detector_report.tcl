# Detector placement, clock and paths

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set spef $::env(RESULTS_DIR)/$::env(STAGE).spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set report [open $::env(FLOW_REPORT) w]

proc say {report line} {
  puts $line
  puts $report $line
}

# Group the detector's registers by name
# The median and the 10% to 90% spread of each group's positions show where the tree and the placer put it.
set groups {metrics late_metrics y_line forward_w1 forward_w3 forward_c0 forward_c1 forward_c2 forward_c3
  backward_l1 backward_c3 backward_c2 backward_c1 backward_c0 decision decided_y}
set positions [dict create]
set logic_x {}
set logic_y {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "u_viterbi.*" $name]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {![[$inst getMaster] isSequential]} {
    lappend logic_x $x
    lappend logic_y $y
    continue
  }
  regexp {^u_viterbi\.([a-z_0-9]+)} $name -> group
  dict lappend positions $group [list $x $y]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set low [lindex $sorted [expr {int(0.1 * ($count - 1))}]]
  set middle [lindex $sorted [expr {int(0.5 * ($count - 1))}]]
  set high [lindex $sorted [expr {int(0.9 * ($count - 1))}]]
  return [format "%6.1f (%6.1f to %6.1f)" $middle $low $high]
}

say $report "detector placement, um: median x (10% to 90%), median y (10% to 90%)"
say $report [format "  %-16s %5d  x %s  y %s" logic [llength $logic_x] [spread $logic_x] [spread $logic_y]]
foreach group [lsort [dict keys $positions]] {
  set xs [lmap point [dict get $positions $group] {lindex $point 0}]
  set ys [lmap point [dict get $positions $group] {lindex $point 1}]
  say $report [format "  %-16s %5d  x %s  y %s" $group [llength $xs] [spread $xs] [spread $ys]]
}

# Compare the detector's clock arrivals with the core's
foreach corner {slow fast} {
  set inside {}
  set outside {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell [get_name [$pin instance]]
    if {[string match "u_store.g_bank*" $cell]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    set arrival [expr {($early + $late) / 2}]
    if {[string match "u_viterbi.*" $cell]} {
      lappend inside $arrival
    } else {
      lappend outside $arrival
    }
  }
  say $report "clock arrival at $corner, ps: detector [spread $inside], rest of core [spread $outside]"
}

# Measure the wire of the worst paths
# The length is the sum of the bounding boxes of the nets along the path, and the span is the distance
# from the launching to the capturing register.
set ends [get_pins -quiet "u_viterbi.*/D"]
if {[llength $ends] == 0} {
  error "detector_report: no register inputs found in u_viterbi"
}
proc pin_place {pin} {
  set iterm [[ord::get_db_block] findITerm [string map {\\ ""} [get_full_name $pin]]]
  if {$iterm eq "NULL"} {
    return {}
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
say $report "worst paths into the detector at slow: slack ps, cells, net length um, span um"
foreach path [find_timing_paths -to $ends -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1] {
  set places {}
  set nets [dict create]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set place [pin_place $pin]
    if {$place ne ""} {
      lappend places $place
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  set length 0.0
  dict for {name unused} $nets {
    set db_net [$block findNet [string map {\\ ""} $name]]
    if {$db_net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] > 1} {
      set length [expr {$length + ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    }
  }
  lassign [lindex $places 0] x0 y0
  lassign [lindex $places end] x1 y1
  set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  say $report [format "  %7.1f %4d %7.1f %6.1f  %s -> %s" [get_property $path slack] [expr {[llength [get_property $path points]] / 2}] \
    $length $span [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
say $report "worst setup paths into the detector at slow"
close $report
report_checks -to $ends -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format end >> $::env(FLOW_REPORT)
report_checks -to $ends -path_delay max -corner slow -format full_clock_expanded -digits 1 \
  -fields {fanout cap slew} >> $::env(FLOW_REPORT)
report_checks -path_delay max -corner slow -format end -group_path_count 10 -endpoint_path_count 1 \
  >> $::env(FLOW_REPORT)
