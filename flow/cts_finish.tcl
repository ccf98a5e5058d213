# Clock tree finish

set block [ord::get_db_block]

# Balance the roots and the clock gates
source $::env(REPO_DIR)/flow/clock_balance.tcl
source $::env(REPO_DIR)/flow/spare_clocks.tcl

# Time the built tree
# The constraints are read again so that port delays count from the registers' mean clock arrival.
# scan_en stays free, as in the flow's constraints, so that repair also sees the shift paths, and
# scan_mode takes a false path for its case analysis again, as after the floorplan (scan_swap.tcl).
estimate_parasitics -placement
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::env(TREE_SDC_FILE)
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]

# Repair setup at both corners
# Hold waits for the last move of the heads before routing, the trim on global routes (clock_trim.tcl).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
