# Clock tree set-up

# Price clock wires as M3 and M4
# The routed tree has two thirds of its wire on M2 to M4 and averages 28 ohm/um over its length,
# which this pair matches. The platform's clock value is 51 ohm/um.
set_wire_rc -clock -layers {M4 M3}

# Take the store macros off the clock
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers.
# Their pins are joined to the register tree once it is built (cts_finish.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} {
    utl::error FLW 961 "Macro [$inst getName] has no clk pin."
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 962 "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off the clock."
