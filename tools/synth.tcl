# Synthesis of hyades_eq with gatesyn

set top $::env(SYNTH_TOP)
set output $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Slow-corner cells of every threshold, then the store macro
# The first library sets the units (ps, fF), so the macro's ns view comes last.
read_liberty $::env(SYNTH_LIBS)
read_lef $::env(SYNTH_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Keep the platform's barred cells out
# Unlike the platform, leave ICG and SDF cells free, since the clock gate
# wrappers instantiate ICGx2 and the scan step swaps in SDF cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Price the leaky thresholds above the default (0.04)
# SLVT is then kept to the paths that need it, well under the 28% limit,
# which leaves room for the flow's own repair.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Keep registers as the RTL names them
# Registers that are constant or equal from reset are kept too, so that
# the sign-off comparison with the RTL pairs every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the cells by module for the counts by unit
# Logic is still optimised across the module borders, and the netlist is
# written flat.
set_keep_hierarchy -all -across

# Read the RTL
set options [list -top $top]
foreach folder $::env(SYNTH_INCLUDES) {
    lappend options -include $folder
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates
# A gate whose enable is constant would otherwise be removed. The filter
# warns (SDC-002) that registers have no cell yet, and finds the gates.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: keeping [llength $gates] clock gates"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build the netlist
synthesize -effort $::env(SYNTH_EFFORT) -stages $output/stages

# Write reports
report_results > $output/results.txt
report_estimate -path_count 4 > $output/estimate.txt
report_checks -path_count 20 > $output/paths.txt
report_cell_usage > $output/cell_usage.txt
report_check_types > $output/electrical.txt
report_self_check > $output/self_check.txt
write_register_record $output/registers.tsv

# Write the netlist and the flow's constraints
write_netlist -flat -paths $output/$top.v
set source [open $::env(SYNTH_SDC) r]
set text [read $source]
close $source
set copy [open $output/$top.sdc w]
puts -nonewline $copy [netlist_names $text]
close $copy

# Count cells by top-level unit and threshold
array set count {}
array set area {}
array set flops {}
array set threshold {L 0 R 0 SL 0 other 0}
foreach cell [get_cells *] {
    set unit top
    regexp {^\\?(u_[A-Za-z0-9_]+)} [get_full_name $cell] -> unit
    set master [get_property $cell ref_name]
    if {![info exists count($unit)]} {
        set count($unit) 0
        set area($unit) 0.0
        set flops($unit) 0
    }
    incr count($unit)
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    incr flops($unit) [regexp {^(DFF|SDF)} $master]
    set vt other
    regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt
    incr threshold($vt)
}
set report [open $output/counts.txt w]
puts $report [format "%-16s %8s %8s %12s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort [array names count]] {
    puts $report [format "%-16s %8d %8d %12.1f" $unit $count($unit) $flops($unit) $area($unit)]
    incr total_cells $count($unit)
    incr total_flops $flops($unit)
    set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-16s %8d %8d %12.1f" total $total_cells $total_flops $total_area]
puts $report ""
puts $report [format "%-16s %8s %8s" threshold cells share]
foreach vt {L R SL other} {
    puts $report [format "%-16s %8d %7.1f%%" $vt $threshold($vt) [expr {100.0 * $threshold($vt) / max(1, $total_cells)}]]
}
close $report
puts "synth: $total_cells cells, $total_flops flops, [format %.1f $total_area] um2"
