# Finished block for hand-off

source $::env(SCRIPTS_DIR)/load.tcl

# Refuse a session with other corners than asked for
# A timing view or a reference register is only right for the corners of its own session.
if {$::env(CORNERS) ne $::env(HANDOFF_CORNERS)} {
  error "handoff: the session loads corners {$::env(CORNERS)}, not {$::env(HANDOFF_CORNERS)}"
}

# Read the libraries and the final database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extracted wires at every loaded corner
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
