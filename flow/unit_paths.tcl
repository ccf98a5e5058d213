# Worst paths by unit

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
estimate_parasitics -placement

# Report the worst setup path ending in each unit
set report $::env(FLOW_REPORT)
file delete -force $report
foreach unit {u_viterbi u_fir u_adapt u_store u_align0 u_csr} {
  set ends [get_pins -quiet "$unit.*/D"]
  if {[llength $ends] == 0} {
    error "unit_paths: no register inputs found in $unit"
  }
  puts "unit_paths: $unit, [llength $ends] register inputs"
  report_checks -to $ends -path_delay max -corner slow -digits 1 -fields {fanout} >> $report
}
