# Metal-only ECO on the spares of the release

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(METAL_ECO_START_DB) $::env(METAL_ECO_START_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set results $::env(RESULTS_DIR)
set lines {}

proc note {line} {
  upvar #0 lines lines
  puts "metal_eco: $line"
  lappend lines $line
}

proc write_report {} {
  set report [open $::env(METAL_ECO_REPORT) w]
  puts $report [join $::lines "\n"]
  close $report
}

proc stop {message} {
  note "FAIL, $message"
  write_report
  error "metal_eco: $message"
}

# Extract the routed wires and read them at both corners
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slack_line {label} {
  set fields [list $label]
  foreach corner {slow fast} {
    lappend fields [format "setup %s %.1f ps" $corner [sta::worst_slack -max -corner $corner]]
    lappend fields [format "hold %s %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
  }
  return [join $fields ", "]
}

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  expr {[$wire getLength] / double($::dbu)}
}

proc total_wire_um {} {
  set total 0.0
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      set total [expr {$total + [wire_um $net]}]
    }
  }
  return $total
}

# Read the connections
set patch_file [open $::env(METAL_ECO_PATCH)]
set records {}
foreach line [split [read $patch_file] "\n"] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend records $line
  }
}
close $patch_file
note "connections $::env(METAL_ECO_PATCH), [llength $records] records"

extract $results/5_5_metal_eco_before.spef
set before_slack [slack_line "before"]
note $before_slack
set before_wire [total_wire_um]

# Note every instance as it stands
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
note "instances [dict size $existing], fill and taps included"

# Resolve every reference before any pin moves
# A register's old next state is the net on its data input now, which the patch may still read.
proc instance_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stop "no instance $name"
  }
  return $inst
}

set new_nets [dict create]
proc resolve {reference} {
  global block new_nets
  lassign $reference kind first second
  switch $kind {
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        stop "no net $first"
      }
      return $net
    }
    register {
      set iterm [[instance_named $first] findITerm $second]
      if {$iterm eq "NULL"} {
        stop "$first has no pin $second"
      }
      set net [$iterm getNet]

      # Give a spare register's output a net where the chains left it none
      # A stitched spare register keeps the net to its next scan input, and its new loads join that net.
      if {$net eq "NULL" && [string match spare_* $first]} {
        set net [odb::dbNet_create $block "${first}_qn"]
        $iterm connect $net
        dict set new_nets "${first}_qn" $net
      }
      if {$net eq "NULL"} {
        stop "$first/$second drives no net"
      }
      return $net
    }
    old_d {
      if {$second eq ""} {
        set second D
      }
      set iterm [[instance_named $first] findITerm $second]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stop "$first has no net on $second"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        stop "no port $first"
      }
      return [$bterm getNet]
    }
    new {
      if {![dict exists $new_nets $first]} {
        if {[$block findNet $first] ne "NULL"} {
          stop "net $first exists already"
        }
        dict set new_nets $first [odb::dbNet_create $block $first]
      }
      return [dict get $new_nets $first]
    }
    default {
      stop "unknown reference $reference"
    }
  }
}

set plan {}
foreach record $records {
  lassign $record action name pin
  set inst [instance_named $name]
  if {[$inst findITerm $pin] eq "NULL"} {
    stop "$name has no pin $pin"
  }
  if {$action eq "connect" && ![string match spare_* $name]} {
    stop "$name is no spare"
  }
  if {$action ni {connect move}} {
    stop "unknown record $record"
  }
  lappend plan [list $inst $pin [resolve [lrange $record 3 end]]]
}

# Note the slack through each driver that gains a load
# A new load slows the existing path through its driver, which the report gives before and after.
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

proc through_slack {pin_name} {
  set path [lindex [find_timing_paths -through [get_pins $pin_name] -path_delay max -corner slow] 0]
  if {$path eq ""} {
    return "untimed"
  }
  format "%.1f ps" [get_property $path slack]
}

set loaded [dict create]
foreach step $plan {
  set net [lindex $step 2]
  set pin [driver_pin $net]
  if {$pin ne "" && ![string match spare_* $pin]} {
    dict set loaded $pin [through_slack $pin]
  }
}

global_route -start_incremental

# Lift each pin off its net and connect it as the patch says
# The spares and their tie nets may not be touched by the flow's repairs, so the flag is lifted for the
# change and set again after it. The nets that lose or gain a pin are routed again.
set touched [dict create]
set used [dict create]
foreach step $plan {
  lassign $step inst pin net
  set iterm [$inst findITerm $pin]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    dict set touched [$old getName] $old
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  dict set touched [$net getName] $net
  if {[string match spare_* [$inst getName]]} {
    dict set used [$inst getName] [[$inst getMaster] getName]
  }
}

# Report the spares by module and kind
set by_module [dict create]
dict for {name master} $used {
  regexp {^(spare_\d+)_(\w+)$} $name -> module slot
  dict lappend by_module $module $slot
}
note "spares used [dict size $used] in [dict size $by_module] modules"
dict for {module slots} $by_module {
  lappend lines "  $module: [lsort $slots]"
}

# Remove the wires of every touched net, a net without pins left as well
set touched_before 0.0
set emptied {}
dict for {name net} $touched {
  set touched_before [expr {$touched_before + [wire_um $net]}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend emptied $name
  }
}
foreach name $emptied {
  odb::dbNet_destroy [$block findNet $name]
  dict unset touched $name
}
note "nets touched [dict size $touched], of which [dict size $new_nets] new"

# Route the touched nets
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_5_metal_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  stop "the router wrote no DRC report $drc_report"
}
set report_file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $report_file]]
close $report_file
note "router violations $violations"
if {$violations > 0} {
  stop "$violations router violations, see $drc_report"
}

# Write the touched nets for the routed check
set nets_file [open $results/metal_eco_nets.txt w]
puts $nets_file "# nets whose pins the metal-only ECO changed"
foreach name [lsort [dict keys $touched]] {
  puts $nets_file $name
}
close $nets_file

# Every instance must stand as it stood
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $existing $name]} {
    lappend changed "$name added"
  } elseif {[dict get $existing $name] ne $now} {
    lappend changed "$name changed from [dict get $existing $name] to $now"
  }
}
if {[llength [$block getInsts]] != [dict size $existing]} {
  lappend changed "[expr {[dict size $existing] - [llength [$block getInsts]]}] instances fewer"
}
if {[llength $changed] > 0} {
  stop "instances changed, such as [lindex $changed 0]"
}

# Wire and slack after
set touched_after 0.0
dict for {name net} $touched {
  set touched_after [expr {$touched_after + [wire_um $net]}]
}
set after_wire [total_wire_um]
note [format "wire of the touched nets %.1f um before, %.1f um after" $touched_before $touched_after]
note [format "wire of the block %.1f um before, %.1f um after, %+.1f um" $before_wire $after_wire \
  [expr {$after_wire - $before_wire}]]

extract $results/5_5_metal_eco.spef
note $before_slack
note [slack_line "after"]
note "drivers of the release that gain a load, worst setup slack at slow before and after"
dict for {pin slack} $loaded {
  lappend lines "  $pin: $slack, [through_slack $pin]"
}

orfs_write_db $results/5_5_metal_eco.odb
write_report
