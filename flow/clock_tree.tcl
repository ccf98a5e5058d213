# Clock tree plan

# Price clock wires as M3 and M4
# The routed tree has two thirds of its wire on M2 to M4 and averages 28 ohm/um over its length,
# which this pair matches. The platform's clock value is 51 ohm/um.
set_wire_rc -clock -layers {M4 M3}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find a port's net
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 970 "Clock tree: no net on port $name."
  }
  return [$port getNet]
}

# Find the STA pin of a database pin
proc sta_pin {iterm} {
  return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Take the spare registers off their clocks until the tree is built
# Each then hangs on the leaf of its nearest register (spare_clocks.tcl, after the balance).
array unset ::spare_clock_ports
foreach inst [$block getInsts] {
  if {![string match spare_*_reg [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {[$pin getNet] eq "NULL" || [llength [[$pin getNet] getBTerms]] == 0} {
    utl::error FLW 994 "Clock tree: spare [$inst getName] is not on a clock port's net."
  }
  set ::spare_clock_ports([$inst getName]) [[lindex [[$pin getNet] getBTerms] 0] getName]
  $pin disconnect
}

# Sort the core clock's sinks into regions
# A region is one unit, or two for the aligners, whose registers and clock gates hang on one root. The store's
# macros are sinks of the store's root, so that they are clocked from the store's part of the tree.
set regions [dict create \
  aligners {u_align0 u_align1} \
  filter {u_fir} \
  store {u_store} \
  control {u_csr} \
  adaptation {u_adapt} \
  detector {u_viterbi}]
set clock_net [port_net clk_core]
set sinks [dict create]
set others {}
foreach pin [$clock_net getITerms] {
  if {[$pin isOutputSignal]} {
    continue
  }
  set unit [lindex [split [[$pin getInst] getName] .] 0]
  set found ""
  dict for {region units} $regions {
    if {$unit in $units} {
      set found $region
    }
  }
  if {$found eq ""} {
    lappend others $pin
  } else {
    dict lappend sinks $found $pin
  }
}

# Find each region's centre
proc centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}
set centres [dict create]
dict for {region pins} $sinks {
  dict set centres $region [centre $pins]
}

# Give other registers to the nearest region
# The store's root is left out, so that the macros' part of the tree clocks no register of another unit.
set joined [dict create]
foreach pin $others {
  lassign [[$pin getInst] getLocation] x y
  set nearest ""
  set nearest_distance 0
  dict for {region place} $centres {
    if {$region eq "store"} {
      continue
    }
    lassign $place centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $region
      set nearest_distance $distance
    }
  }
  dict lappend sinks $nearest $pin
  dict incr joined $nearest
}
dict for {region count} $joined {
  utl::info FLW 971 "Clock tree: $count registers of no region join the $region root, the nearest."
}

# Stand each macro's gate at its macro's clock pin
# The gate drives that pin alone, so its net stays short, and the tree builder balances the gates' clock
# pins. Left where placement put them, the gates stood by the store's root and their macros' clocks
# spread over 73 ps.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$pin isOutputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set box [[lindex $loads 0] getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  utl::info FLW 969 "Clock tree: [$inst getName] placed at its macro's clock pin."
}

# Take every clock gate in LVT, and let small gates drive their registers alone
# A gate's delay and its subtree set how high on its branch it must hang. A gate of a few registers close
# together, such as an aligner row's, drives them as ICGx5 with no tree below, which leaves it one cell deep.
set direct_cell $::env(CLOCK_GATE_DIRECT_CELL)
set direct_nets {}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match ICG* $name]} {
    continue
  }
  set loads 0
  set macros 0
  set xs {}
  set ys {}
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    incr loads
    if {[[[$pin getInst] getMaster] isBlock]} {
      incr macros
    }
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span 0.0
  if {$loads > 0} {
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
      + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  }
  if {$macros == 0 && $loads <= $::env(CLOCK_GATE_DIRECT_SINKS) && $span <= $::env(CLOCK_GATE_DIRECT_SPAN)} {
    set master [[ord::get_db] findMaster $direct_cell]
    lappend direct_nets [[[$inst findITerm GCLK] getNet] getName]
  } else {
    set master [[ord::get_db] findMaster [regsub {_(R|SL)$} $name _L]]
  }
  if {$master ne "NULL" && [$master getName] ne $name} {
    $inst swapMaster $master
    incr swapped
  }
}
utl::info FLW 968 "Clock tree: $swapped clock gates taken in LVT, [llength $direct_nets] of them driving their registers alone."

# Place a root buffer at the centre of each region
set root_cell $::env(CLOCK_ROOT_CELL)
set root_pins {}
set clock_nets {}
set roots [dict create]
dict for {region pins} $sinks {
  lassign [centre $pins] x y
  set x [expr {$x / $dbu}]
  set y [expr {$y / $dbu}]
  set loads {}
  foreach pin $pins {
    lappend loads [sta_pin $pin]
  }
  set root [insert_buffer -buffer_cell $root_cell -load_pins $loads -location [list $x $y] \
    -buffer_name clkroot_$region -net_name clknet_root_$region]
  set root [$block findInst [get_full_name $root]]
  lappend clock_nets [[[$root findITerm Y] getNet] getName]
  utl::info FLW 972 [format "Clock tree: root of %s at (%.1f, %.1f) for %d sinks." $region $x $y [llength $pins]]

  # Give a far region a hub for its root and its gates
  # The gates may hang on the hub's net but no higher, so the long branch to the region ends on one input.
  if {$region in $::env(CLOCK_HUB_REGIONS)} {
    set hub [insert_buffer -buffer_cell $root_cell -load_pins [sta_pin [$root findITerm A]] -location [list $x $y] \
      -buffer_name clkhub_$region -net_name clknet_hub_$region]
    set root [$block findInst [get_full_name $hub]]
    utl::info FLW 979 [format "Clock tree: hub of %s at (%.1f, %.1f)." $region $x $y]
  }
  dict set roots $region $root
  if {$region ni $::env(CLOCK_EARLY_REGIONS)} {
    lappend root_pins [sta_pin [$root findITerm A]]
  }
}

# Feed the roots from one trunk buffer in the middle of the core
# The pin's wire runs north through the channel above it, so the trunk buffer sits on the pin's line.
set core [$block getCoreArea]
set pin_box [[$block findBTerm clk_core] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set trunk [insert_buffer -buffer_cell $trunk_cell -load_pins $root_pins -location [list $trunk_x $trunk_y] \
  -buffer_name clkbuf_trunk -net_name clknet_trunk]
utl::info FLW 973 [format "Clock tree: trunk buffer at (%.1f, %.1f)." $trunk_x $trunk_y]

# Buffer the pin where it enters the core
# The early regions' roots hang on this buffer beside the trunk buffer, since their subtrees are the
# deepest. The store's root reaches the 16 macros across the die through their gates.
set input_x [expr {$trunk_x + $::env(CLOCK_INPUT_OFFSET)}]
set input_y [expr {[$core yMin] / double($dbu) + 1.0}]
set input_pins [list [get_pins [get_full_name $trunk]/A]]
foreach region $::env(CLOCK_EARLY_REGIONS) {
  lappend input_pins [sta_pin [[dict get $roots $region] findITerm A]]
  utl::info FLW 967 "Clock tree: root of $region fed from the input buffer."
}
insert_buffer -buffer_cell $trunk_cell -load_pins $input_pins \
  -location [list $input_x $input_y] -buffer_name clkbuf_trunk_input -net_name clknet_trunk_input
utl::info FLW 976 [format "Clock tree: input buffer at (%.1f, %.1f)." $input_x $input_y]

# Repeat long branches half way
set span $::env(CLOCK_TRUNK_SPAN)
dict for {region root} $roots {
  lassign [$root getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set from_x $trunk_x
  set from_y $trunk_y
  if {$region in $::env(CLOCK_EARLY_REGIONS)} {
    set from_x $input_x
    set from_y $input_y
  }
  set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
  if {$distance <= $span} {
    continue
  }
  insert_buffer -buffer_cell $trunk_cell -load_pins [sta_pin [$root findITerm A]] \
    -location [list [expr {($x + $from_x) / 2}] [expr {($y + $from_y) / 2}]] \
    -buffer_name clkbuf_trunk_$region -net_name clknet_trunk_$region
  utl::info FLW 974 [format "Clock tree: branch to %s repeated, %.1f um long." $region $distance]
}

# Build trees below the roots, the clock gates and the register port's clock
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[[$inst findITerm GCLK] getNet] getName]
    if {$gated ni $direct_nets} {
      lappend clock_nets $gated
    }
  }
}
lappend clock_nets [[port_net clk_reg] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -buf_list [list $::env(CLOCK_TREE_CELLS)] -clk_nets [list $clock_nets]]
utl::info FLW 975 "Clock tree: trees on [llength $clock_nets] nets."
