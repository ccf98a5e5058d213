# Post-route timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Free scan_mode
# Databases built before scan_swap.tcl freed it still hold it by case analysis, under which the router's
# timer reads no transition on its tree.
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set lines {}
set fill_masters $::env(FILL_CELLS)

proc note {line} {
  upvar 1 lines lines
  puts "eco: $line"
  lappend lines $line
}

# Extract the routed wires and read them at both corners
proc extract {spef} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Count endpoints under a margin at one corner
proc short_endpoints {kind corner margin} {
  set count 0
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {$margin - 1e-3}]]
  return [llength $paths]
}

proc slack_line {label setup_margin hold_margin} {
  set fields [list $label]
  foreach corner {slow fast} {
    lappend fields [format "setup %s %.1f ps (%d under %g)" $corner [sta::worst_slack -max -corner $corner] \
      [short_endpoints max $corner $setup_margin] $setup_margin]
    lappend fields [format "hold %s %.1f ps (%d under %g)" $corner [sta::worst_slack -min -corner $corner] \
      [short_endpoints min $corner $hold_margin] $hold_margin]
  }
  lappend fields [format "transition %d pins over the limit, worst slack %.1f ps" [sta::max_slew_violation_count] \
    [sta::max_slew_check_slack]]
  return [join $fields ", "]
}

extract $results/5_4_eco_before.spef
note [slack_line "before" $setup_margin $hold_margin]

# Note every cell's master and place
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::env(FILL_CELLS)} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Legalize, route and count the cells and nets changed since a snapshot
proc route_changes {before extra_nets} {
  upvar 1 lines lines
  set block [ord::get_db_block]
  set fill_masters $::env(FILL_CELLS)

  # Legalize only new and resized cells
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Find the cells and nets that changed
  set added {}
  set resized {}
  set moved {}
  set touched [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_masters} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added "$name [$master getName]"
    } else {
      lassign [dict get $before $name] old_master location orient
      if {$old_master ne [$master getName]} {
        lappend resized "$name $old_master [$master getName]"
      } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
      } else {
        continue
      }
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  set kept 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      incr kept
    }
  }
  set removed [expr {[dict size $before] - $kept}]
  note "cells added [llength $added], resized [llength $resized], moved [llength $moved], removed $removed"
  set by_master [dict create]
  foreach entry $added {
    dict incr by_master "added [lindex $entry 1]"
  }
  foreach entry $resized {
    dict incr by_master "resized to [lindex $entry 2]"
  }
  dict for {change count} $by_master {
    lappend lines [format "  %5d %s" $count $change]
  }

  # Route the changed nets again
  # Their old wires are removed, so that the detailed router takes them from the new guides.
  if {[dict size $touched] > 0} {
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1
    set violations 0
    if {[file exists $drc_report]} {
      set violations [llength [regexp -all -inline -line {^violation type} [read [open $drc_report]]]]
    }
    note "nets routed again [dict size $touched], router violations $violations"
    if {$violations > 0} {
      error "eco: $violations router violations remain, see $drc_report"
    }
  } else {
    global_route -end_incremental
    note "no cell changed, so the routing is kept"
  }
}

set before [snapshot]

# Repair setup first, then hold
# Each repair runs only where an endpoint is under its margin, because the repair otherwise also pads
# endpoints that meet the margin. Hold repair keeps the setup margin, so it cannot trade one miss for another.
proc short_count {kind margin} {
  expr {[short_endpoints $kind slow $margin] + [short_endpoints $kind fast $margin]}
}
remove_fillers
global_route -start_incremental

# Settle the clock heads on the extracted wires
# The trim at global route reads the long branches from estimates, which put heads up to 24 ps off the
# mean once routed. The settled heads are routed and extracted before the repairs, so that hold is
# repaired against the clock as it will stand.
source $::env(REPO_DIR)/flow/clock_settle.tcl
if {[llength $::clock_settle_nets] > 0} {
  route_changes $before $::clock_settle_nets
  extract $results/5_4_eco_settled.spef
  note [slack_line "settled" $setup_margin $hold_margin]
  set before [snapshot]
  global_route -start_incremental
}

# Strengthen weak drivers of long nets
# A BUFx2 in RVT on a 39 fF net gave 322 ps of transition at SS by sign-off's extraction, over the kit's
# 320 ps. The net carried scan_mode, whose case analysis hid its transition from the flow's timing until
# scan_mode was freed. The ECO repairs no transition itself, so an x1 or x2 buffer or inverter that drives
# more than 30 fF still takes the x4 of its flavour.
set strengthened 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {^(BUF|INV)x(1|2)(p[0-9]+)?_ASAP7_75t_(R|L|SL)$} $master -> kind size fraction flavour]} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set output_net [get_nets -of_objects $output]
  if {[llength $output_net] == 0 || [catch {get_property $output_net capacitance} load] || $load <= 30} {
    continue
  }
  replace_cell [get_full_name $cell] ${kind}x4_ASAP7_75t_$flavour
  incr strengthened
}
note "$strengthened weak drivers of nets over 30 fF taken to x4"
if {[short_count max $setup_margin] > 0} {
  repair_timing -setup -setup_margin $setup_margin -verbose
} else {
  note "setup repair skipped, no endpoint under $setup_margin ps"
}

# Take out hold buffers that the settle made needless
# A buffer goes where the worst hold path through it, less the buffer's own delay, still keeps the margin
# and ECO_HOLD_GUARD more at both corners. Each buffer is timed again after the ones before it went, since
# the buffers of one chain share their paths.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
set keep_margin [expr {$hold_margin + $::env(ECO_HOLD_GUARD)}]
set freed_nets {}
set removed_buffers 0
foreach name $hold_buffers {
  set inst [$block findInst $name]
  set output_pin [$inst getFirstOutput]
  set output [get_pins [pin_name $output_pin]]
  set without ""
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -through $output] 0]
    if {$path eq ""} {
      set without ""
      break
    }
    set own ""
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_full_name $pin] eq [get_full_name $output]} {
        set own [expr {[get_property $point arrival] - $previous}]
        break
      }
      set previous [get_property $point arrival]
    }
    if {$own eq "" || $previous eq ""} {
      set without ""
      break
    }
    set slack [expr {[get_property $path slack] - $own}]
    if {$without eq "" || $slack < $without} {
      set without $slack
    }
  }
  if {$without eq "" || $without < $keep_margin} {
    continue
  }
  set loads {}
  foreach pin [[$output_pin getNet] getITerms] {
    if {[$pin getInst] ne $inst} {
      lappend loads [list [[$pin getInst] getName] [[$pin getMTerm] getName]]
    }
  }
  set cell [get_cells $name]
  if {[llength $cell] != 1} {
    continue
  }
  remove_buffers $cell
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  incr removed_buffers
  foreach load $loads {
    lassign $load load_inst load_pin
    set net [[[$block findInst $load_inst] findITerm $load_pin] getNet]
    if {$net ne "NULL"} {
      lappend freed_nets [$net getName]
    }
  }
}
note "hold buffers taken out $removed_buffers of [llength $hold_buffers], each keeping $keep_margin ps at both corners"

# Count hold again, since setup repair and the buffers taken out can shorten a path
# The repair pads ends that meet the margin narrowly too, for coupling and variation. It therefore runs
# after any buffer was taken out, so that such an end gets its padding back.
if {$removed_buffers > 0 || [short_count min $hold_margin] > 0} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
} else {
  note "hold repair skipped, no endpoint under $hold_margin ps and no hold buffer taken out"
}

route_changes $before [lsort -unique $freed_nets]

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract $results/5_4_eco.spef

# Recover leakage where timing allows
# A cell takes the next higher threshold, SLVT to LVT and then LVT to RVT, where the worst path through it
# and through its drivers keeps SETUP_SLACK_MARGIN of setup slack after the swap, the margin that the
# flow's repairs keep. The
# flavours share their footprint and pins, so the placement and the routes stay as they are.
proc worst_slack_of {pins} {
  set worst ""
  foreach pin $pins {
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc leakage_swaps {from to margin load_limit} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$from $name] || [string match clk* [$inst getName]] || [$inst isDoNotTouch]
        || [regexp {^(ICG|DFF|SDF|DHL|DLL|TAP|FILL|DECAP)} $name]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set pins [list [get_pins -quiet [string map {\\ ""} [$inst getName]]/[[$output getMTerm] getName]]]
    # A pin that the timer cannot name, or a net it cannot weigh, leaves the cell as it is
    if {[lindex $pins 0] eq ""
        || [catch {get_property [get_nets -of_objects [lindex $pins 0]] capacitance} load] || $load > $load_limit} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set net [get_nets [string map {\\ ""} [[$term getNet] getName]]]
        set source [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$source ne ""} {
          lappend pins $source
        }
      }
    }
    # A pin that the timer cannot weigh after the hold buffers were taken out leaves the cell as it is
    if {[catch {worst_slack_of $pins} slack]} {
      continue
    }
    if {$slack ne "" && $slack >= $margin} {
      lappend candidates [list $slack $inst $pins]
    }
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst pins
    set old [$inst getMaster]
    set new [[ord::get_db] findMaster [regsub "_$from\$" [$old getName] "_$to"]]
    if {$new eq "NULL"} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    replace_cell $name [$new getName]
    if {[worst_slack_of $pins] < $margin} {
      replace_cell $name [$old getName]
    } else {
      incr swapped
      set ::leakage_swapped($name) [$old getName]
    }
  }
  return [list $swapped [llength $candidates]]
}
set recover_margin $::env(RECOVERY_SLACK_MARGIN)
# A swapped cell drives its net more weakly, so cells that drive more than this many fF keep their
# threshold. The 322 ps of transition that a BUFx2 in RVT gave on a 39 fF net came from a net that the
# flow's timing did not see, and weak buffers and inverters on nets over 30 fF are now taken to x4 above.
# An LVT BUFx2 gives 16% more transition at SS than its SLVT twin, and an RVT one 23% more than the LVT,
# so the RVT cell that gave 322 ps on 39 fF would give about 262 ps in LVT. SLVT cells that drive up to
# 40 fF therefore take LVT, and the mend below repairs any transition over the limit.
set recover_load 25
set recover_floor [expr {min($recover_margin, [sta::worst_slack -max -corner slow])}]
# The reserved registers are timed with the reserve added to their setup uncertainty at their clock pins
# while the recovery swaps, and with the constraints' own again when swaps are taken back on the worst
# paths, so that the floor of those paths is the margin.
# The constraints' uncertainty at those pins is measured as the slack that it costs at a data input.
set reserve_cells [get_cells -quiet $::env(RECOVERY_RESERVE_REGISTERS)]
set reserve_pins [get_pins -quiet -of_objects $reserve_cells -filter "is_clock"]
set reserve_data [get_pins -quiet -of_objects $reserve_cells -filter "direction == input && name == D"]
if {[llength $reserve_pins] == 0 || [llength $reserve_data] == 0} {
  error "eco: no clock or data pins of the reserved registers $::env(RECOVERY_RESERVE_REGISTERS)"
}
set reserve_probe [lindex $reserve_data 0]
set reserve_base [get_property $reserve_probe slack_max]
set_clock_uncertainty -setup 0 $reserve_pins
set reserve_uncertainty [expr {[get_property $reserve_probe slack_max] - $reserve_base}]
if {$reserve_uncertainty <= 0} {
  error "eco: no setup uncertainty found at [get_full_name $reserve_probe]"
}
set_clock_uncertainty -setup [expr {$reserve_uncertainty + $::env(RECOVERY_RESERVE)}] $reserve_pins
array set ::leakage_swapped {}
foreach {from to load} [list SL L 40 L R $recover_load] {
  lassign [leakage_swaps $from $to $recover_margin $load] swapped tried
  note "leakage: $swapped of $tried cells in $from with $recover_margin ps to spare and at most $load fF to drive taken to $to"
}

# Take registers off the critical paths to RVT
# A scan flop in RVT takes about 5% less internal power at its clock pin at SS than in LVT, and 3% less
# clock pin capacitance, and registers take over a third of the cells' power on the workload. A register
# swaps where its data and scan inputs and its output keep the recovery's setup margin, and its data and
# scan inputs keep the ECO's hold margin and guard. The scan enable is not weighed, because sign-off's
# functional mode holds it at 0 and shift runs at 100 MHz, while the flow times it at 800 ps. Spare
# registers keep their master, and synchronizers keep LVT for their resolution time.
proc register_swaps {margin hold_floor load_limit} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_L$} $master] || [string match spare_* $name] \
        || [$inst isDoNotTouch] || [regexp {sync|^u_rst_} $name]} {
      continue
    }
    set pins {}
    foreach terminal {D SI QN Q} {
      set pin [get_pins -quiet $name/$terminal]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"
        || [catch {get_property [get_nets -of_objects [get_pins -quiet $name/[[$output getMTerm] getName]]] capacitance} load]
        || $load > $load_limit} {
      continue
    }
    if {[catch {worst_slack_of $pins} slack]} {
      continue
    }
    if {$slack ne "" && $slack >= $margin} {
      lappend candidates [list $slack $inst $name $pins]
    }
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst name pins
    set old [[$inst getMaster] getName]
    set new [regsub {_L$} $old _R]
    if {[[ord::get_db] findMaster $new] eq "NULL"} {
      continue
    }
    replace_cell $name $new
    set hold ""
    foreach terminal {D SI} {
      set pin [get_pins -quiet $name/$terminal]
      if {$pin ne ""} {
        set value [get_property $pin slack_min]
        if {$value ne "" && ($hold eq "" || $value < $hold)} {
          set hold $value
        }
      }
    }
    if {[worst_slack_of $pins] < $margin || $hold eq "" || $hold < $hold_floor} {
      replace_cell $name $old
    } else {
      incr swapped
      set ::leakage_swapped($name) $old
    }
  }
  return [list $swapped [llength $candidates]]
}
lassign [register_swaps $recover_margin [expr {$hold_margin + $::env(ECO_HOLD_GUARD)}] $recover_load] swapped tried
note "leakage: $swapped of $tried registers in L with $recover_margin ps to spare and at most $recover_load fF to drive taken to R"

unset_clock_uncertainty -setup $reserve_pins

# Take swaps back on the worst paths
# A swap also loads its driver's other paths, which were not timed at the swap, so the worst path gives
# the swapped cells on it and on its nets their threshold back until the worst slack is at the margin,
# or where it was if it was under it.
set restored 0
for {set round 0} {$round < 200 && [sta::worst_slack -max -corner slow] < $recover_floor} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  set changed 0
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend names [get_full_name [get_property $pin instance]]
    }
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      lappend names [get_full_name [get_property $load instance]]
    }
  }
  foreach name [lsort -unique $names] {
    if {[info exists ::leakage_swapped($name)]} {
      replace_cell $name $::leakage_swapped($name)
      unset ::leakage_swapped($name)
      incr restored
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
note [format "leakage: %d swaps taken back on the worst paths, worst setup slack %.1f ps at SS for a floor of %.1f ps" \
  $restored [sta::worst_slack -max -corner slow] $recover_floor]
set reserve_worst ""
foreach data $reserve_data {
  set value [get_property $data slack_max]
  if {$value ne "" && ($reserve_worst eq "" || $value < $reserve_worst)} {
    set reserve_worst $value
  }
}
note [format "leakage: %d registers of %s keep %.1f ps at SS at their data inputs (%.1f ps of uncertainty, reserve %d ps)" \
  [llength $reserve_data] $::env(RECOVERY_RESERVE_REGISTERS) $reserve_worst $reserve_uncertainty $::env(RECOVERY_RESERVE)]
# Mend hold and transitions on the routed wires
# The buffers were taken out, and the new ones placed, on estimated wires, and a swap to a higher threshold
# slows its cell's edges. A hold buffer whose next one in its chain was taken out drives that one's loads as
# well, and one such HB cell gave 381 ps of transition at SS against the limit of 320 ps.
for {set pass 1} {$pass <= 3 && ([short_count min $hold_margin] > 0 || [sta::max_slew_violation_count] > 0)} {incr pass} {
  note [slack_line "routed, mend $pass" $setup_margin $hold_margin]
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  if {[sta::max_slew_violation_count] > 0} {
    repair_design
  }
  if {[short_count min $hold_margin] > 0} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  }
  route_changes $before {}
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract $results/5_4_eco.spef
}

note [slack_line "after" $setup_margin $hold_margin]

# Fail on any endpoint still under its margin
set setup_left [short_count max $setup_margin]
set hold_left [short_count min $hold_margin]
set slew_left [sta::max_slew_violation_count]
if {$setup_left > 0 || $hold_left > 0 || $slew_left > 0} {
  set report [open $::env(ECO_REPORT) w]
  puts $report [join $lines "\n"]
  close $report
  error "eco: $setup_left endpoints under the setup margin, $hold_left under the hold margin and $slew_left pins over the transition limit remain"
}

orfs_write_db $results/5_4_eco.odb
set report [open $::env(ECO_REPORT) w]
puts $report [join $lines "\n"]
close $report
