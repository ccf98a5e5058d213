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

# Give the detector a branch of its own
# The add-compare-select stages of the detector run from register to register with little slack, so a
# skew between two branches of the tree inside the unit costs them directly. With one branch, launch and
# capture share the tree down to the branch, and only the leaves differ.
if {[info exists ::env(CTS_UNIT_BRANCHES)] && $::env(CTS_UNIT_BRANCHES) ne ""} {
  set dbu [$block getDefUnits]
  foreach unit $::env(CTS_UNIT_BRANCHES) {
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    set clock_net NULL
    foreach inst [$block getInsts] {
      if {![string match "$unit.*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
      }
      set pin [$inst findITerm CLK]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
      }
      if {$clock_net eq "NULL"} {
        set clock_net [$pin getNet]
      } elseif {[$pin getNet] ne $clock_net} {
        continue
      }
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      dict set loads [string map {\\ ""} [$inst getName]]/CLK 1
    }
    set load_pins {}
    foreach pin [get_pins */CLK] {
      if {[dict exists $loads [get_full_name $pin]]} {
        lappend load_pins $pin
      }
    }
    if {[llength $load_pins] == 0 || [llength $load_pins] != [dict size $loads]} {
      utl::error FLW 966 "Clock tree: found [llength $load_pins] of the [dict size $loads] clock pins of $unit."
    }
    set x [expr {$sum_x / [llength $load_pins] / $dbu}]
    set y [expr {$sum_y / [llength $load_pins] / $dbu}]
    insert_buffer -buffer_cell $::env(CTS_BRANCH_CELL) -load_pins $load_pins -location [list $x $y] \
      -buffer_name clkbuf_branch_$unit -net_name clknet_branch_$unit
    utl::info FLW 967 [format "Clock tree: %d registers of %s on a branch of %s from (%.1f, %.1f)." \
      [llength $load_pins] $unit [$clock_net getName] $x $y]
  }
}
