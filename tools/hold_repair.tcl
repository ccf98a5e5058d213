# Hold repair

# Repair hold at the ends under the margin
# The router's repair otherwise also pads ends that meet the margin narrowly, and a later move of the clock
# heads can leave that padding needless.
proc repair_hold {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only -verbose
}
