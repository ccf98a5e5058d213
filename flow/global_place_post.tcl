# After global placement

set hook_dir [file dirname [file normalize [info script]]]
source $hook_dir/spares.tcl
source $hook_dir/scan_stitch.tcl
source $hook_dir/port_buffers.tcl
