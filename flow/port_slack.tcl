# Port path slack

source [file join [file dirname [info script]] handoff_load.tcl]

# Read the constraints under test
# A standalone file is told the session's corner, so that it takes that corner's reference registers.
set ::hyades_eq_corner $::env(HANDOFF_CORNERS)
read_sdc $::env(HANDOFF_SDC)

# Read the wires again after the constraints' port loads
read_spef $::env(RESULTS_DIR)/6_final.spef

# Report the worst path through each port at each corner
set record [open $::env(HANDOFF_RECORD) w]
set report $::env(HANDOFF_REPORT)
file delete -force $report
foreach name $::env(HANDOFF_PORTS) {
  set port [get_ports $name]
  if {[llength $port] != 1} {
    error "port_slack: no single port $name"
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach corner $::env(HANDOFF_CORNERS) {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths $side $port -path_delay $delay -corner $corner]
      if {[llength $paths] == 0} {
        error "port_slack: no $delay path through $name at $corner"
      }
      lappend slacks [format %.2f [get_property [lindex $paths 0] slack]]
      report_checks $side $port -path_delay $delay -corner $corner -digits 2 >> $report
    }
    puts $record [list $name $corner {*}$slacks]
    puts "port_slack: $name at $corner, setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
  }
}
close $record
