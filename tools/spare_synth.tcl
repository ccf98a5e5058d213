# Synthesis of an ECO patch onto the spare cells with gatesyn

set top $::env(SPARE_SYNTH_TOP)
set output $::env(SPARE_SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

read_liberty $::env(SYNTH_LIBS)

# Bar every cell but the spare kinds
set allowed $::env(SPARE_SYNTH_CELLS)
set barred {}
set found {}
foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {$name in $allowed} {
        lappend found $name
    } else {
        lappend barred $cell
    }
}
foreach name $allowed {
    if {$name ni $found} {
        error "spare_synth: no library cell $name"
    }
}
set_dont_use $barred

# Join equal ports by assign rather than a buffer
# A buffer there would take a spare for a plain connection.
set_port_buffer -none

read_rtl -top $top $::env(SPARE_SYNTH_FILES)
synthesize -goal area

report_cell_usage > $output/cell_usage.txt
write_netlist -flat $output/$top.v
puts "spare_synth: $top onto [llength $found] spare masters, netlist $output/$top.v"
