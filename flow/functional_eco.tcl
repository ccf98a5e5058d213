# Functional ECO on the released layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set results $::env(RESULTS_DIR)
set prefix $::env(ECO_PREFIX)
set fill_masters $::env(FILL_CELLS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set lines {}

proc note {line} {
  upvar #0 lines lines
  puts "functional_eco: $line"
  lappend lines $line
}

proc write_report {} {
  set report [open $::env(ECO_REPORT) w]
  puts $report [join $::lines "\n"]
  close $report
}

proc stop {message} {
  note "FAIL, $message"
  write_report
  error "functional_eco: $message"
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

proc short_endpoints {kind corner margin} {
  llength [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {$margin - 1e-3}]]
}

proc slack_line {label} {
  set fields [list $label]
  foreach corner {slow fast} {
    lappend fields [format "setup %s %.1f ps" $corner [sta::worst_slack -max -corner $corner]]
    lappend fields [format "hold %s %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
  }
  return [join $fields ", "]
}

proc is_fill {inst} {
  expr {[[$inst getMaster] getName] in $::fill_masters}
}

proc location_um {inst} {
  lassign [$inst getLocation] x y
  format "(%.2f, %.2f)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Read the patch
set patch_file [open $::env(ECO_PATCH)]
set records {}
foreach line [split [read $patch_file] "\n"] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend records $line
  }
}
close $patch_file
note "patch $::env(ECO_PATCH), [llength $records] records"

extract $results/5_5_release.spef
note [slack_line "release"]

# Note every existing cell
set existing [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set existing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
note "release cells [dict size $existing] without fill"

remove_fillers
global_route -start_incremental

# Create the new registers as scan flops
# Each takes the name that synthesis gave it. The scan twin of a DFFHQN flop is the SDFH flop of the
# same drive and threshold, as in the release.
set new_registers {}
foreach record $records {
  if {[lindex $record 0] ne "register" || [lindex $record 1] ne "added"} {
    continue
  }
  lassign $record - - base name master
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    stop "register $base is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"] \
    [string map {[ \\[ ] \\]} $name]]
  lappend new_registers $inst
}

# Create the cone cells
set new_cells {}
foreach record $records {
  if {[lindex $record 0] eq "cell"} {
    lassign $record - name master
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
      stop "no master $master"
    }
    lappend new_cells [odb::dbInst_create $block $master_object $name]
  }
}

# Resolve a net reference of the patch
proc patch_net {reference} {
  global block
  set kind [lindex $reference 0]
  switch $kind {
    new {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $reference 1]]
      }
      return $net
    }
    net {
      set net [$block findNet [lindex $reference 1]]
    }
    port {
      set net [[$block findBTerm [lindex $reference 1]] getNet]
    }
    instance {
      lassign $reference - name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        stop "no instance $name for a cone input"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[string map {\\ {} [ _ ] _ . _} [lindex [split $name \$] 0]]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    default {
      stop "unknown reference $reference"
    }
  }
  if {$net eq "NULL"} {
    stop "reference $reference has no net"
  }
  return $net
}

# Connect the cone cells
foreach record $records {
  if {[lindex $record 0] eq "connect"} {
    set inst [$block findInst [lindex $record 1]]
    [$inst findITerm [lindex $record 2]] connect [patch_net [lrange $record 3 end]]
  }
}

# Move the data input of every register to its new cone
set freed_nets {}
set changed_nets [dict create]
foreach record $records {
  if {[lindex $record 0] ne "register"} {
    continue
  }
  lassign $record - kind base name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "no register $name in the database"
  }
  set data [$inst findITerm D]
  if {[$data getNet] ne "NULL"} {
    lappend freed_nets [$data getNet]
    dict set changed_nets [[$data getNet] getName] 1
    $data disconnect
  }
  $data connect [patch_net [lrange $record 5 end]]
}

# Find a register by its name before synthesis's suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set registers [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] $inst
  }
}

proc register_named {base} {
  if {![dict exists $::registers $base]} {
    stop "no register $base"
  }
  dict get $::registers $base
}

proc output_net {base} {
  set iterm [[register_named $base] findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    stop "register $base drives nothing"
  }
  return $net
}

proc add_cell {name master connections} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] "${::prefix}_cell_$name"]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc add_net {name} {
  odb::dbNet_create $::block "${::prefix}_net_$name"
}

# Read SAT through the release's read multiplexer
# At 0x06 the release's multiplexer reads zero, so each of the two read data registers takes its SAT
# bit ORed into its old next state, gated by the read capture enable and an address decode. The
# enable is u_csr._0098_ of the release netlist (execute, a read and the request up). The script
# checks that it feeds the next-state gates of both registers before it uses the net.
set read_enable [$block findNet {u_csr._0098_}]
if {$read_enable eq "NULL"} {
  stop "no read capture enable u_csr._0098_"
}
for {set bit 0} {$bit < 2} {incr bit} {
  set data_driver ""
  foreach iterm [[[[register_named "u_csr.read_data\[$bit\]"] findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set data_driver [$iterm getInst]
    }
  }
  set found 0
  foreach iterm [$data_driver getITerms] {
    if {[$iterm getNet] eq $read_enable} {
      set found 1
    }
  }
  if {!$found} {
    stop "u_csr._0098_ does not feed the next state of read_data\[$bit\]"
  }
}

set address_12 [add_net read_address_12]
set address_low [add_net read_address_low]
set read_sat [add_net read_sat]
add_cell read_address_12 NOR2xp33_ASAP7_75t_R [dict create \
  A [output_net "u_csr.access_address\[1\]"] B [output_net "u_csr.access_address\[2\]"] Y $address_12]
add_cell read_address_low AND5x1_ASAP7_75t_R [dict create \
  A [output_net "u_csr.access_address\[0\]"] B [output_net "u_csr.access_address\[3\]"] \
  C [output_net "u_csr.access_address\[4\]"] D [output_net "u_csr.access_address\[5\]"] \
  E [output_net "u_csr.access_address\[6\]"] Y $address_low]
add_cell read_sat AND4x1_ASAP7_75t_R [dict create \
  A $address_12 B $address_low C [output_net "u_csr.access_address\[7\]"] D $read_enable Y $read_sat]
for {set bit 0} {$bit < 2} {incr bit} {
  set register [register_named "u_csr.read_data\[$bit\]"]
  set old_next [[$register findITerm D] getNet]
  [$register findITerm D] disconnect
  set sat_bit [add_net "sat_$bit"]
  set new_next [add_net "read_data_${bit}_next"]
  add_cell "sat_$bit" INVx1_ASAP7_75t_R [dict create A [output_net "u_csr.saturation\[$bit\]"] Y $sat_bit]
  add_cell "read_data_${bit}_next" AO21x1_ASAP7_75t_R [dict create A1 $read_sat A2 $sat_bit B $old_next Y $new_next]
  [$register findITerm D] connect $new_next
  note "read_data\[$bit\] takes SAT bit $bit ORed into its old next state"
}

# Sweep the gates left without a load
# Only the old cones of the changed registers can lose loads, so the sweep starts from their data nets.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_cells {}
while {[llength $freed_nets] > 0} {
  set next {}
  foreach net $freed_nets {
    if {[has_load $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [$inst findITerm SI] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set loaded 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_load [$output getNet]]} {
          set loaded 1
        }
      }
      if {$loaded} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
          dict set changed_nets [[$input getNet] getName] 1
        }
      }
      lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set freed_nets [lsort -unique $next]
}
note "cells removed [llength $removed_cells]"
foreach entry $removed_cells {
  lappend lines "  removed $entry"
}

# Place the new cells near what they connect
# A cell that reads existing cells sits at the mean of those drivers, so that the wire on their outputs
# stays short and the long wire is driven by the new logic. This keeps the load on the coefficient
# registers, whose outputs start the tap update loop, to a gate input and a short branch. Every other
# new cell is drawn to its drivers and its loads. Existing cells stay where they are.
set placed_new [concat $new_cells $new_registers]

proc existing_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [dict exists $::existing [[$other getInst] getName]]} {
        lappend drivers [[$other getInst] getLocation]
      }
    }
  }
  return $drivers
}
proc pin_anchor {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return {}
  }
  set points {}
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
      continue
    }
    set inst [$other getInst]
    if {[$inst getPlacementStatus] ne "NONE" || [info exists ::planned([$inst getName])]} {
      lappend points $inst
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  return $points
}

proc point_of {item} {
  if {[llength $item] == 2} {
    return $item
  }
  set name [$item getName]
  if {[info exists ::planned($name)]} {
    return $::planned($name)
  }
  return [$item getLocation]
}

set core [$block getCoreArea]
set anchored [dict create]
foreach inst $placed_new {
  set planned([$inst getName]) [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set drivers [existing_drivers $inst]
  if {[llength $drivers] > 0 && [$inst findITerm SI] eq "NULL"} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $drivers {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set planned([$inst getName]) [list [expr {int($sum_x / [llength $drivers])}] [expr {int($sum_y / [llength $drivers])}]]
    dict set anchored [$inst getName] 1
  }
}
note "new cells placed beside the existing cells that they read [dict size $anchored]"
for {set round 0} {$round < 30} {incr round} {
  foreach inst $placed_new {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach item [pin_anchor $iterm] {
        lassign [point_of $item] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set planned([$inst getName]) [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
}
foreach inst $placed_new {
  $inst setLocation {*}$planned([$inst getName])
  $inst setPlacementStatus PLACED
}

# Hang each new register on the nearest leaf net of the core clock
# Leaf nets are those of the core clock's tree that reach register clock pins without a clock gate.
set clock_port_net [[$block findBTerm clk_core] getNet]
set leaf_nets {}
set frontier [list $clock_port_net]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {BUF*} $master] || [string match {CKINV*} $master] || [string match {INV*} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } elseif {[$inst findITerm SI] ne "NULL"} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaf_nets $net
    }
  }
  set frontier $next
}
note "core clock leaf nets without a gate [llength $leaf_nets]"

# Find every net of the core clock's tree, clock gates included
set core_clock_nets [dict create]
set frontier [list $clock_port_net]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    dict set core_clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SE"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV|ICG)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $core_clock_nets [[$output getNet] getName]]} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}

proc sink_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SI] ne "NULL"} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach net $leaf_nets {
    lassign [sink_centre $net] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  note [format "register %s at %s on leaf net %s, %.1f um from its sinks' centre" \
    [$inst getName] [location_um $inst] [$best getName] [expr {$best_distance / $dbu}]]
}

# Stitch each new register into the scan chain link that it lengthens least
# The chain file gives every link, and only chains of the core clock are taken. The new register
# takes the place of the link's later flop at its scan input, and its scan enable comes from that
# flop's branch of the scan enable tree.
set chain_file [open $::env(ECO_CHAINS)]
set chains [dict create]
foreach line [split [read $chain_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line chain position name
  dict lappend chains $chain $name
}
close $chain_file

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

foreach inst $new_registers {
  set here [$inst getLocation]
  set best {}
  set best_cost 1e30
  dict for {chain names} $chains {
    set first_clock [[[$block findInst [lindex $names 0]] findITerm CLK] getNet]
    if {![dict exists $core_clock_nets [$first_clock getName]]} {
      continue
    }
    for {set index 1} {$index < [llength $names]} {incr index} {
      set before [$block findInst [lindex $names [expr {$index - 1}]]]
      set after [$block findInst [lindex $names $index]]
      set cost [expr {[distance [$before getLocation] $here] + [distance $here [$after getLocation]] \
        - [distance [$before getLocation] [$after getLocation]]}]
      if {$cost < $best_cost} {
        set best [list $chain $index]
        set best_cost $cost
      }
    }
  }
  lassign $best chain index
  set names [dict get $chains $chain]
  set after [$block findInst [lindex $names $index]]
  set link [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[string map {\\ {} [ _ ] _ . _} [lindex [split [$inst getName] \$] 0]]_scan"]
    [$inst findITerm QN] connect $output
  }
  [$after findITerm SI] connect $output
  [$inst findITerm SE] connect [[$after findITerm SE] getNet]
  dict set chains $chain [linsert $names $index [string map {\\ {}} [$inst getName]]]
  note [format "register %s in chain %d at position %d, before %s, %.1f um more scan wire" \
    [$inst getName] $chain $index [lindex $names $index] [expr {$best_cost / $dbu}]]
}

# Write the new chain file
set chain_file [open $results/scan_chains.txt w]
puts $chain_file "# chain position instance"
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $chain_file "$chain $position $name"
    incr position
  }
  note "chain $chain, [llength $names] flops"
}
close $chain_file

# Connect the supplies of the new cells
global_connect

# Legalize the new cells with every existing cell locked
proc legalize_new {} {
  global block existing
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize_new

# Repair the new logic only
# Existing cells and the nets that no new cell touches are held, so repair can only size the new cells
# and buffer the nets that they drive or load.
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set new_names [dict create]
foreach inst $placed_new {
  dict set new_names [$inst getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set touched_by_new 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      set touched_by_new 1
      break
    }
  }
  if {!$touched_by_new} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
legalize_new
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Find the cells and nets that changed
set added {}
set moved {}
set touched [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    lappend added "$name [[$inst getMaster] getName]"
  } else {
    lassign [dict get $existing $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
    }
    lappend moved $name
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name value} $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
note "cells added [llength $added], removed [llength $removed_cells], moved or resized [llength $moved]"
if {[llength $moved] > 0} {
  stop "existing cells moved or resized, such as [lindex $moved 0]"
}
set by_master [dict create]
set added_file [open $results/eco_added_cells.txt w]
foreach entry $added {
  dict incr by_master [lindex $entry 1]
  puts $added_file [lindex $entry 0]
}
close $added_file
dict for {master count} $by_master {
  lappend lines [format "  %5d added %s" $count $master]
}

# Route the changed nets again
# Their old wires are removed, so that the detailed router takes them from the new guides.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_5_functional_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline -line {^violation type} [read [open $drc_report]]]]
}
note "nets with pins changed [dict size $touched], router violations $violations"
if {$violations > 0} {
  stop "$violations router violations remain, see $drc_report"
}

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract $results/5_5_functional_eco.spef
note [slack_line "after"]
set setup_left [expr {[short_endpoints max slow $setup_margin] + [short_endpoints max fast $setup_margin]}]
set hold_left [expr {[short_endpoints min slow $hold_margin] + [short_endpoints min fast $hold_margin]}]
note "endpoints under the setup margin $setup_left, under the hold margin $hold_left"
if {$setup_left > 0 || $hold_left > 0} {
  stop "endpoints remain under a margin"
}

orfs_write_db $results/5_5_functional_eco.odb
write_report
