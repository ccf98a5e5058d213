# Global route settings

# Keep thresholds in the repairs at global route
# The flow's repair and the one after the clock trim both read SKIP_VT_SWAP.
set ::env(SKIP_VT_SWAP) $::env(GLOBAL_ROUTE_SKIP_VT_SWAP)

# Repair setup alone in the flow's repair at global route
# The trim after it moves heads again, so hold is repaired once, after the trim (clock_trim.tcl).
if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    flow_repair_timing_helper -setup {*}$args
  }
}
