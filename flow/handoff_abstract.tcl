# Abstract and netlist

set output $::env(HANDOFF_DIR)

# Write the netlist
write_verilog $output/hyades_eq.v
puts "handoff: wrote $output/hyades_eq.v"

# Write the abstract with every used layer closed
set closed $output/hyades_eq.closed.lef
write_abstract_lef -bloat_occupied_layers $closed

# Find the layers to keep closed
# Signals route up to the flow's top routing layer, which stays closed over the whole block. Above it
# only the grid's straps block, so that a top can route between them, and the straps that are pins
# block as pins. Implant layers are dropped, since no router reads them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
set closed_layers {}
set strap_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level <= $top_level} {
    lappend closed_layers [$layer getName]
  } elseif {![dict exists $pin_layers [$layer getName]]} {
    lappend strap_layers [$layer getName]
  }
}

# Collect the straps above the signal layers
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {$name in $strap_layers} {
        dict lappend straps $name [format "RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
}

# Rewrite the obstructions
set source [open $closed r]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set lef [open $output/hyades_eq.lef w]
set in_obstruction 0
set keep 1
set kept {}
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obstruction 1
    puts $lef $line
    continue
  }
  if {$in_obstruction && $words eq "END"} {
    foreach name $strap_layers {
      if {[dict exists $straps $name]} {
        puts $lef "    LAYER $name ;"
        foreach rect [dict get $straps $name] {
          puts $lef "     $rect"
        }
        lappend kept "$name [llength [dict get $straps $name]] straps"
      }
    }
    set in_obstruction 0
    puts $lef $line
    continue
  }
  if {$in_obstruction && [regexp {^LAYER (\S+) ;$} $words -> name]} {
    set keep [expr {$name in $closed_layers}]
    if {$keep} {
      lappend kept "$name closed"
    }
  }
  if {!$in_obstruction || $keep} {
    puts $lef $line
  }
}
close $lef
file delete $closed
puts "handoff: wrote $output/hyades_eq.lef, obstructions [join $kept {, }]"

# Refuse an abstract without its closed layers
foreach name $closed_layers {
  if {"$name closed" ni $kept} {
    error "handoff: the abstract has no obstruction on $name"
  }
}
