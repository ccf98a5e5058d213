# Spare register clocks

set block [ord::get_db_block]

# Follow a clock net up to its port
# A net behind a clock gate, or in the store's part of the tree, which clocks only store registers and
# the macro gates, gives no port.
proc spare_leaf_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]] || [string match clkroot_store* [$driver getName]]} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Collect the ungated leaves by the registers on them
set leaves {}
set ports [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
      || [string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $ports [$net getName]]} {
    dict set ports [$net getName] [spare_leaf_port $net]
  }
  set port [dict get $ports [$net getName]]
  if {$port ne ""} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $port $net]
  }
}

# Hang each spare register on the leaf of the nearest register of its clock
# The spares are kept off the tree while it is built and balanced (clock_tree.tcl), so that a far spare
# deepens no subtree, and each then takes the clock that its neighbours see.
set hung 0
foreach inst [$block getInsts] {
  if {![string match spare_*_reg [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  set wanted [$inst getLocation]
  lassign $wanted x y
  set port $::spare_clock_ports([$inst getName])
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y leaf_port net
    if {$leaf_port ne $port} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 995 "Spare clocks: no ungated leaf of $port for [$inst getName]."
  }
  $pin connect $nearest
  incr hung
}
utl::info FLW 996 "Spare clocks: $hung spare registers hung on the leaves of their nearest registers."
