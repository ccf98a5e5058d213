# Worst slack between register groups

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

# Report each group as FROM -> TO patterns of register names
set report [open $::env(FLOW_REPORT) w]
foreach {label from to} $::env(PATH_GROUPS) {
  set from_cells [get_cells $from]
  set to_cells [get_cells $to]
  if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
    error "path_slack: $label matches no register"
  }
  foreach {corner kind} {slow max fast min} {
    set paths [find_timing_paths -from $from_cells -to $to_cells -path_delay $kind -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      error "path_slack: no $kind path for $label at $corner"
    }
    set path [lindex $paths 0]
    set line [format "%s %s %s %.1f ps from %s to %s" $label $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    puts "path_slack: $line"
    puts $report $line
  }
}
close $report
