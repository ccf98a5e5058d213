# Hand-off views

source $::env(SCRIPTS_DIR)/load.tcl
set ::timing_view 1
set ::clock_tree_built 1
load_design 6_final.odb 6_final.sdc
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set output $::env(HANDOFF_DIR)

# Write the timing view of one corner
# Only one corner's wires are read in a session, because with both loaded the fast view takes the
# slow clock-to-output and hides hold misses at the next level.
set corner $::env(HANDOFF_CORNER)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $output/hyades_eq_$corner.lib

# Write the abstract, netlist and parasitics once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/hyades_eq.lef
  write_verilog $output/hyades_eq.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $output/hyades_eq.spef
}
