# Power split by unit and group

set start_time [clock milliseconds]

proc fail {message} {
  puts "power_split: FAIL, $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc attempt {what body} {
  if {[catch {uplevel 1 $body} message]} {
    fail "$what: $message"
  }
}

proc add {table key value} {
  upvar 1 $table sums
  if {![info exists sums($key)]} {
    set sums($key) 0.0
  }
  set sums($key) [expr {$sums($key) + $value}]
}

proc sum {table key} {
  upvar 1 $table sums
  if {[info exists sums($key)]} {
    return $sums($key)
  }
  return 0.0
}

# Check the inputs
set report_stem [setting POWER_REPORT ""]
if {$report_stem eq ""} {
  fail "POWER_REPORT is not set"
}
file delete -force $report_stem.rpt $report_stem.csv
set database [setting POWER_DATABASE ""]
set spef [setting POWER_SPEF ""]
set activity [setting POWER_ACTIVITY ""]
set ports [setting POWER_PORTS ""]
set libraries [setting SLOW_LIB_FILES ""]
set instance_table [setting POWER_INSTANCES ""]
set figures [setting POWER_FIGURES ""]
set clock_ports [setting POWER_CLOCK_PORTS "clk_core clk_reg"]
foreach {name value} [list POWER_DATABASE $database POWER_SPEF $spef POWER_ACTIVITY $activity POWER_PORTS $ports \
  SLOW_LIB_FILES $libraries] {
  if {$value eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $libraries $database $spef $activity $ports $instance_table $figures] {
  if {![file isfile $path] || ![file readable $path]} {
    fail "cannot read $path"
  }
}

# Read the slow corner
foreach library $libraries {
  attempt "cannot read $library" {read_liberty $library}
}
puts "power_split: [llength $libraries] Liberty files of the slow corner read"
switch [file extension $database] {
  .odb {
    attempt "cannot read $database" {read_db $database}
  }
  .def - .v {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) [setting ADDITIONAL_LEFS ""]] {
      attempt "cannot read $lef" {read_lef $lef}
    }
    if {[file extension $database] eq ".def"} {
      attempt "cannot read $database" {read_def $database}
    } else {
      attempt "cannot read $database" {read_verilog $database}
      attempt "cannot link $database" {link_design $::env(DESIGN_NAME)}
    }
  }
  default {
    fail "$database is neither a database, a DEF nor a netlist"
  }
}
attempt "cannot read $spef" {read_spef $spef}
puts "power_split: layout $database, parasitics $spef"

# Load the port loads and the activity
# Sign-off writes its port loads in pF and ns, so the units are set to match.
set_cmd_units -time ns -capacitance pF
attempt "cannot read $ports" {source $ports}

# The layout tool lacks the two setters that the activity file ends with, so they are made from
# set_power_activity, whose densities count per ns here.
if {[info commands sta::set_power_pin_activity] eq ""} {
  proc sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  proc sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
namespace eval ::so {}
attempt "cannot apply $activity" {source $activity}
puts "power_split: port loads $ports, activity $activity"

set scene [sta::cmd_scene]
set leaves [sta::network_leaf_instances]
if {[llength $leaves] == 0} {
  fail "no instance in $database"
}

proc master_of {instance} {
  return [[sta::sta_to_db_inst $instance] getMaster]
}

# Check every pin's activity
# A pin left to the propagated or default activity would make the split unsound, so none may be left.
set pin_count 0
set unannotated {}
foreach instance $leaves {
  if {[get_property $instance liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pin_count
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      lappend unannotated [get_full_name $pin]
    }
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] of $pin_count pins have no activity from $activity, such as\
    [join [lrange $unannotated 0 4] {, }]"
}
puts "power_split: [llength $leaves] leaf instances, $pin_count connected pins, all with the activity of the file"

# Trace the clock tree
# Buffers, inverters and clock gates pass the clock on, and any other pin that it reaches ends the trace.
set tree [dict create]
set sinks [dict create register 0 macro 0 other 0]
set other_sinks {}
set macro_clock_pins [dict create]
set nets {}
foreach name $clock_ports {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    fail "no clock port $name"
  }
  lappend nets {*}[get_nets -quiet -of_objects $port]
}
set traced [dict create]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $traced [get_full_name $net]]} {
    continue
  }
  dict set traced [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set instance [get_property $pin instance]
    set cell [get_property $instance liberty_cell]
    if {[[master_of $instance] isBlock]} {
      dict incr sinks macro
      dict lappend macro_clock_pins [get_full_name $instance] $pin
    } elseif {$cell ne "NULL" && [get_property $cell is_clock_gate]} {
      dict set tree [get_full_name $instance] clock_gates
      lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
    } elseif {$cell ne "NULL" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      dict set tree [get_full_name $instance] clock_buffers
      lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
    } elseif {$cell ne "NULL" && [get_property $cell is_sequential]} {
      dict incr sinks register
    } else {
      dict incr sinks other
      lappend other_sinks [get_full_name $pin]
    }
  }
}
if {[dict size $traced] == 0} {
  fail "the clock ports $clock_ports drive no net"
}
puts "power_split: the clocks $clock_ports reach [dict size $tree] buffers, inverters and gates,\
  [dict get $sinks register] register pins, [dict get $sinks macro] macro pins and [dict get $sinks other] other pins"
if {[llength $other_sinks] > 0} {
  puts "power_split: other pins on the clock tree, such as [join [lrange $other_sinks 0 4] {, }]"
}

# Sort the instances into groups
# Units are the top-level name prefixes. A top-level cell that synthesis named (_N_, or a register with $)
# belongs to the top module, and every other top-level cell was added by the layout tool.
proc unit_of {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^([^./]+)[./]} $plain -> prefix]} {
    return $prefix
  }
  if {[regexp {^_[0-9]+_$} $plain] || [string first "$" $plain] >= 0} {
    return top
  }
  return flow
}

proc flavour_of {cell} {
  set library [get_name [get_property $cell library]]
  if {![regexp {_(SL|L|R)VT_} $library -> tag]} {
    fail "cannot tell the threshold of library $library"
  }
  return ${tag}VT
}

proc has_signal_pins {master} {
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

set kinds {internal switching leakage}
set units {}
set macros {}
set unassigned {}
foreach instance $leaves {
  set name [get_full_name $instance]
  set cell [get_property $instance liberty_cell]
  set master [master_of $instance]
  set unit [unit_of $name]
  if {$unit ni $units} {
    lappend units $unit
  }
  set flavour ""
  if {[$master isBlock]} {
    if {$cell eq "NULL"} {
      fail "macro $name ([$master getName]) has no Liberty view"
    }
    set group macro
    set flavour macro
  } elseif {$cell eq "NULL"} {
    if {[has_signal_pins $master]} {
      lappend unassigned "$name ([$master getName] has no Liberty view)"
      continue
    }
    set group physical
  } elseif {[dict exists $tree $name]} {
    set group [dict get $tree $name]
  } elseif {[get_property $cell is_clock_gate]} {
    lappend unassigned "$name (a clock gate that no clock port reaches)"
    continue
  } elseif {[get_property $cell is_sequential]} {
    set group registers
  } elseif {([get_property $cell is_buffer] || [get_property $cell is_inverter]) \
    && [[sta::sta_to_db_inst $instance] getSourceType] eq "TIMING"} {
    if {[string match hold* $name]} {
      set group hold_buffers
    } else {
      set group repair_buffers
    }
  } else {
    set group combinational
  }
  if {$cell ne "NULL" && $flavour eq ""} {
    set flavour [flavour_of $cell]
  }
  lassign [sta::instance_power $instance $scene] internal switching leakage
  if {$group eq "macro"} {
    lappend macros $instance
    set macro_power($name) [list $internal $switching $leakage]
    set macro_unit($name) $unit
    add power macro_leakage,$unit,leakage $leakage
    foreach part {macro_clock_pin macro_other_pins macro_leakage} {
      incr count($part,$unit)
    }
  } else {
    incr count($group,$unit)
    foreach kind $kinds value [list $internal $switching $leakage] {
      add power $group,$unit,$kind $value
    }
  }
  if {$flavour ne ""} {
    add threshold_leakage $flavour,$unit $leakage
    add threshold_leakage total,$unit $leakage
    incr flavour_count($flavour,$unit)
  }
}
if {[llength $unassigned] > 0} {
  fail "[llength $unassigned] instances could not be assigned to a group, such as [join [lrange $unassigned 0 4] {, }]"
}

# Split the macros
# Each macro's clock pins are set to no activity and the macro is computed again. What it loses is the power
# of its clock pins, and the rest of its dynamic power is that of its other pins.
foreach macro $macros {
  set name [get_full_name $macro]
  if {![dict exists $macro_clock_pins $name]} {
    fail "macro $name has no pin on the clock tree"
  }
  foreach pin [dict get $macro_clock_pins $name] {
    set_power_activity -pins $pin -density 0 -duty [lindex [get_property $pin activity] 1]
  }
}
foreach macro $macros {
  set name [get_full_name $macro]
  set unit $macro_unit($name)
  lassign $macro_power($name) internal switching leakage
  lassign [sta::instance_power $macro $scene] quiet_internal quiet_switching
  add power macro_clock_pin,$unit,internal [expr {$internal - $quiet_internal}]
  add power macro_clock_pin,$unit,switching [expr {$switching - $quiet_switching}]
  add power macro_other_pins,$unit,internal $quiet_internal
  add power macro_other_pins,$unit,switching $quiet_switching
}
puts "power_split: [llength $macros] macros split at their clock pins"

# Order the units
set named {}
foreach unit [lsort $units] {
  if {$unit ni {top flow}} {
    lappend named $unit
  }
}
foreach unit {top flow} {
  if {$unit in $units} {
    lappend named $unit
  }
}
set units $named

# Sum the rows
set groups {macro_clock_pin macro_other_pins macro_leakage clock_buffers clock_gates registers hold_buffers \
  repair_buffers combinational physical}
foreach group $groups {
  set row_count($group) 0
  foreach unit $units {
    foreach kind $kinds {
      set value [sum power $group,$unit,$kind]
      add row_power $group,$kind $value
      add cell_power $group,$unit $value
      add cell_power total,$unit $value
      add row_power total,$kind $value
      add row_power $group,total $value
      add row_power total,total $value
    }
    if {[info exists count($group,$unit)]} {
      incr row_count($group) $count($group,$unit)
    }
  }
}
set total [sum row_power total,total]
set instance_count [llength $leaves]

# Compare the total with sign-off's table
set comparison "no sign-off instance table given, so the total was not compared"
if {$instance_table ne ""} {
  set stream [open $instance_table]
  set header [split [gets $stream] \t]
  set column [lsearch -exact $header total_w]
  if {$column < 0} {
    fail "$instance_table has no total_w column"
  }
  set table_total 0.0
  set rows 0
  while {[gets $stream line] >= 0} {
    set value [lindex [split $line \t] $column]
    if {![string is double -strict $value]} {
      fail "$instance_table has a row without a number in total_w: $line"
    }
    set table_total [expr {$table_total + $value}]
    incr rows
  }
  close $stream
  if {$rows != $instance_count} {
    fail "$instance_table lists $rows instances, and the layout has $instance_count"
  }
  if {$table_total <= 0.0} {
    fail "$instance_table sums to no power"
  }
  set difference [expr {100.0 * ($total - $table_total) / $table_total}]
  set comparison [format "%.3f mW here against %.3f mW in %s, %+.4f%%" [expr {$total * 1e3}] \
    [expr {$table_total * 1e3}] $instance_table $difference]
  if {abs($difference) > 0.1} {
    fail "the total differs from sign-off's table by more than 0.1%: $comparison"
  }
}

# Read sign-off's figure
set figure_line ""
if {$figures ne ""} {
  set stream [open $figures]
  set text [read $stream]
  close $stream
  if {![regexp {"power_mw"\s*:\s*([-0-9.eE+]+)} $text -> figure]} {
    fail "$figures gives no power_mw figure"
  }
  set allowance [expr {$figure - $total * 1e3}]
  set figure_line [format "sign-off's figure is %.3f mW, %.3f mW over this total" $figure $allowance]
  if {[llength $macros] > 0} {
    append figure_line [format " (%.3f mW for each of the %d macros)" [expr {$allowance / [llength $macros]}] \
      [llength $macros]]
  }
}

# Write the report and the table
set report [open $report_stem.rpt w]
set table [open $report_stem.csv w]

proc say {line} {
  puts $::report $line
  puts "power_split: $line"
}

proc milliwatts {value} {
  return [format "%.3f" [expr {$value * 1e3}]]
}

say "layout $database"
say "parasitics $spef, port loads $ports"
say "activity $activity"
say "libraries [join [lsort -unique [lmap library $libraries {file dirname $library}]] {, }]:"
foreach library $libraries {
  say "  [file tail $library]"
}
say "[format %.3f [expr {$total * 1e3}]] mW in $instance_count leaf instances at the slow corner"
say $comparison
if {$figure_line ne ""} {
  say $figure_line
}

set unit_width 10
say ""
say "power by group and unit in mW"
say [format "%-17s %9s %s %10s" group instances [join [lmap unit $units {format "%${unit_width}s" $unit}] " "] total]
foreach group [concat $groups total] {
  if {$group eq "total"} {
    set instances $instance_count
  } else {
    set instances $row_count($group)
  }
  set values [lmap unit $units {format "%${unit_width}s" [milliwatts [sum cell_power $group,$unit]]}]
  say [format "%-17s %9d %s %10s" $group $instances [join $values " "] [milliwatts [sum row_power $group,total]]]
}
say "The three macro rows share the same [llength $macros] instances."

say ""
say "power by group and kind in mW"
say [format "%-17s %10s %10s %10s %10s %7s" group internal switching leakage total share]
foreach group [concat $groups total] {
  set values [lmap kind [concat $kinds total] {milliwatts [sum row_power $group,$kind]}]
  set share [expr {$total > 0 ? 100.0 * [sum row_power $group,total] / $total : 0.0}]
  say [format "%-17s %10s %10s %10s %10s %6.1f%%" $group {*}$values $share]
}

say ""
say "leakage by threshold and unit in mW"
say [format "%-17s %9s %s %10s" threshold instances [join [lmap unit $units {format "%${unit_width}s" $unit}] " "] total]
set leakage_total 0.0
foreach flavour {RVT LVT SLVT macro} {
  set values {}
  set flavour_sum 0.0
  set instances 0
  foreach unit $units {
    set value [sum threshold_leakage $flavour,$unit]
    lappend values [format "%${unit_width}s" [milliwatts $value]]
    set flavour_sum [expr {$flavour_sum + $value}]
    if {[info exists flavour_count($flavour,$unit)]} {
      incr instances $flavour_count($flavour,$unit)
    }
  }
  set leakage_total [expr {$leakage_total + $flavour_sum}]
  set leakage_row($flavour) [list $instances $flavour_sum]
  say [format "%-17s %9d %s %10s" $flavour $instances [join $values " "] [milliwatts $flavour_sum]]
}
set values [lmap unit $units {format "%${unit_width}s" [milliwatts [sum threshold_leakage total,$unit]]}]
say [format "%-17s %9s %s %10s" total "" [join $values " "] [milliwatts $leakage_total]]

puts $table [join [concat table group instances internal_mw switching_mw leakage_mw $units total_mw] ,]
foreach group [concat $groups total] {
  set instances [expr {$group eq "total" ? $instance_count : $row_count($group)}]
  puts $table [join [concat power $group $instances [lmap kind $kinds {milliwatts [sum row_power $group,$kind]}] \
    [lmap unit $units {milliwatts [sum cell_power $group,$unit]}] [milliwatts [sum row_power $group,total]]] ,]
}
foreach flavour {RVT LVT SLVT macro} {
  lassign $leakage_row($flavour) instances flavour_sum
  puts $table [join [concat leakage $flavour $instances 0.000 0.000 [milliwatts $flavour_sum] \
    [lmap unit $units {milliwatts [sum threshold_leakage $flavour,$unit]}] [milliwatts $flavour_sum]] ,]
}
close $table
close $report

set counts [lmap group $groups {format "%s %d" $group $row_count($group)}]
puts "power_split: instances by group: [join $counts {, }]"
puts "power_split: report $report_stem.rpt, table $report_stem.csv"
puts [format "power_split: PASS in %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
