# Hand-off netlist read-back

set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set views $::env(READBACK_DIR)
set report $::env(READBACK_REPORT)
file delete -force $report

# Refuse missing views
set netlist $views/hyades_eq.v
set spef $views/hyades_eq.spef
set block_sdc $views/hyades_eq_$mode.sdc
set block_lib $views/hyades_eq_$corner.lib
set pin_list $::env(READBACK_PINS)
foreach path [list $netlist $spef $block_sdc $block_lib $pin_list {*}$::env(READBACK_LIBS)] {
  if {![file readable $path]} {
    puts "readback: FAIL, $path is missing"
    exit 2
  }
}
set failed {}

# Read the cells' and the store macro's timing at this corner
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
if {[llength [get_lib_cells -quiet */fakeram_256x64]] != 1} {
  puts "readback: FAIL, the libraries at $corner give no single fakeram_256x64"
  exit 2
}
puts "readback: read [llength $::env(READBACK_LIBS)] cell and macro libraries at $corner for $mode"

# Link the block's netlist
read_verilog $netlist
link_design hyades_eq

# Accept cells without Liberty only where nothing connects to them
# Fill, decap and tap cells carry no timing, and the netlist lists them like any other cell.
set by_master {}
set instance_count 0
foreach instance [get_cells *] {
  incr instance_count
  dict lappend by_master [get_property $instance ref_name] $instance
}
set empty_masters {}
set empty_count 0
dict for {master instances} $by_master {
  if {[llength [get_lib_cells -quiet */$master]] > 0} {
    continue
  }
  set pins [get_pins -quiet -of_objects $instances]
  if {[llength $pins] > 0} {
    puts "readback: FAIL, $master has no Liberty at $corner, yet [llength $pins] pins of its [llength $instances] instances connect"
    lappend failed "cells without timing"
    continue
  }
  lappend empty_masters $master
  incr empty_count [llength $instances]
}
set examples [join [lrange [lsort $empty_masters] 0 2] {, }]
if {[llength $empty_masters] > 3} {
  append examples " and [expr {[llength $empty_masters] - 3}] more"
}
puts "readback: linked hyades_eq from $netlist, $instance_count instances of [dict size $by_master] masters,\
  $empty_count unconnected instances of [llength $empty_masters] masters without Liberty ($examples)"

# Collect the ports of the netlist, the abstract and the Liberty view
# Directions are kept in the netlist's words, with INOUT as bidirect.
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] netlist [get_property $port direction]
}
set supplies {}
set file [open $pin_list r]
foreach line [split [read $file] "\n"] {
  if {[regexp {^pin (\S+) direction (\S+)$} $line -> name direction]} {
    set direction [string map {inout bidirect} [string tolower $direction]]
    dict set ports $name abstract $direction
  } elseif {[regexp {^pin (\S+) use (POWER|GROUND)$} $line -> name]} {
    lappend supplies $name
  }
}
close $file
read_liberty $block_lib
set block_cell [get_lib_cells -quiet */hyades_eq]
if {[llength $block_cell] != 1} {
  puts "readback: FAIL, $block_lib gives no single cell hyades_eq"
  exit 2
}
foreach pin [get_lib_pins -of_objects $block_cell] {
  dict set ports [get_name $pin] liberty [get_property $pin direction]
}

# Compare them by name and direction
# The abstract's supply pins have no port in the netlist, which carries no supplies.
set differ 0
set matched 0
foreach name [lsort -dictionary [dict keys $ports]] {
  if {$name in $supplies && ![dict exists $ports $name netlist] && ![dict exists $ports $name liberty]} {
    continue
  }
  set seen {}
  foreach view {netlist abstract liberty} {
    lappend seen [expr {[dict exists $ports $name $view] ? [dict get $ports $name $view] : "none"}]
  }
  if {[llength [lsort -unique $seen]] == 1} {
    incr matched
    continue
  }
  incr differ
  if {$differ <= 10} {
    puts "readback: port $name differs, netlist [lindex $seen 0], abstract [lindex $seen 1], Liberty [lindex $seen 2]"
  }
}
if {$differ > 0 || $matched == 0} {
  puts "readback: ports of the netlist, abstract and Liberty view at $corner: FAIL, $differ differ and $matched agree"
  lappend failed ports
} else {
  puts "readback: ports of the netlist, abstract and Liberty view at $corner: PASS, $matched by name and direction,\
    [llength $supplies] supply pins in the abstract only"
}

# Read the block's parasitics
read_spef $spef

# Find the SPEF's nets in the netlist
set net_names {}
foreach net [get_nets *] {
  dict set net_names [get_full_name $net] 1
}
set name_map {}
set spef_nets 0
set foreign {}
set file [open $spef r]
while {[gets $file line] >= 0} {
  if {[string index $line 0] ne "*"} {
    continue
  }
  if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
    dict set name_map $index $name
  } elseif {[regexp {^\*D_NET (\S+) } $line -> name]} {
    incr spef_nets
    if {[dict exists $name_map $name]} {
      set name [dict get $name_map $name]
    }
    set name [regsub -all {\\(.)} $name {\1}]
    if {![dict exists $net_names $name]} {
      lappend foreign $name
    }
  }
}
close $file
if {$spef_nets == 0} {
  puts "readback: SPEF $spef: FAIL, no net found in it"
  lappend failed "SPEF nets"
} elseif {[llength $foreign] > 0} {
  puts "readback: SPEF $spef: FAIL, [llength $foreign] of its $spef_nets nets are not in the netlist, such as [lrange $foreign 0 2]"
  lappend failed "SPEF nets"
}

# Count the drivers left without parasitics
# A driver without a load has no wire, so it has nothing to annotate and is only listed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section {}
set counts {}
set lists {unannotated {} partial {}}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {$section ne {} && [string trim $line] ne {}} {
    dict lappend lists $section [string trim $line]
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]
    || [dict get $counts unannotated] != [llength [dict get $lists unannotated]]
    || [dict get $counts partial] != [llength [dict get $lists partial]]} {
  puts "readback: FAIL, the annotation report of $spef could not be read"
  exit 2
}
set unloaded {}
set bare {}
foreach driver [dict get $lists unannotated] {
  set object [get_pins -quiet $driver]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $driver]
  }
  if {[llength $object] != 1} {
    puts "readback: FAIL, the unannotated driver $driver is not in the netlist"
    exit 2
  }
  set net [get_nets -of_objects $object]
  set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction != output"]] \
    + [llength [get_ports -quiet -of_objects $net -filter "direction != input"]]}]
  if {$loads == 0} {
    lappend unloaded $driver
  } else {
    lappend bare "[get_full_name $net] from $driver"
  }
}
set partial [dict get $lists partial]
set file [open $report w]
puts $file "Drivers without a load, so without parasitics ([llength $unloaded]):"
foreach driver $unloaded {
  puts $file "  $driver"
}
puts $file ""
close $file
if {[llength $bare] > 0 || [llength $partial] > 0} {
  puts "readback: SPEF $spef: FAIL, loaded nets without parasitics [llength $bare], partly annotated [llength $partial]"
  foreach item [lrange [concat $bare $partial] 0 9] {
    puts "readback:   no parasitics on $item"
  }
  lappend failed annotation
} else {
  puts "readback: SPEF $spef: PASS, $spef_nets nets, every loaded net annotated, [llength $unloaded] drivers without a load listed in $report"
}

# Read the standalone constraints for this corner
set ::hyades_eq_corner $corner
read_sdc $block_sdc
set periods {}
foreach clock [all_clocks] {
  lappend periods [format "%s %.0f ps" [get_name $clock] [get_property $clock period]]
}
if {[llength $periods] == 0} {
  lappend periods none
}
puts "readback: read $block_sdc at $corner, clocks [join $periods {, }]"

# Report the worst setup and hold path
set slacks {}
set misses {}
foreach delay {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend slacks "none, no path"
    lappend misses "no $check path"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  lappend slacks [format "%.1f ps to %s" $slack [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    lappend misses "$check slack"
  }
  report_checks -path_delay $delay -digits 1 >> $report
}
check_setup -verbose >> $report
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
puts "readback: $mode at $corner, setup slack [lindex $slacks 0], hold slack [lindex $slacks 1]: $verdict"
lappend failed {*}$misses

if {[llength $failed]} {
  puts "readback: FAIL netlist at $corner for $mode, [join $failed {, }]"
  exit 1
}
puts "readback: PASS netlist at $corner for $mode"
