# Stage DEF and netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
write_def $::env(RESULTS_DIR)/$::env(STAGE).def
write_verilog $::env(RESULTS_DIR)/$::env(STAGE).v
