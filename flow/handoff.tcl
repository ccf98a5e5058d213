# Hand-off views

source [file join [file dirname [info script]] handoff_load.tcl]

# Read the constraints without port drivers
# Drivers are left out, because write_timing_model may count a driving cell into every arc of the view.
set ::timing_view 1
read_sdc $::env(HANDOFF_SDC)
set output $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNERS)

# Write the timing view of this corner
# write_timing_model adds any source latency to the view's arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model $output/hyades_eq_$corner.lib
puts "handoff: wrote $output/hyades_eq_$corner.lib"

# Write the abstract and netlist once
if {$::env(HANDOFF_ABSTRACT)} {
  source [file join [file dirname [info script]] handoff_abstract.tcl]
}
