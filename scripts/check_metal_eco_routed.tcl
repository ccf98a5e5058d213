# Routing of a metal-only ECO's nets

# Exit 0 passes, 1 fails and 2 could not check
proc refuse {message} {
  puts "check_metal_eco_routed: FAIL, $message"
  exit 2
}

foreach name {CHECK_DB CHECK_NETS CHECK_DRC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "$name is not set"
  }
}
foreach name {CHECK_DB CHECK_NETS} {
  if {![file readable $::env($name)]} {
    refuse "cannot read $::env($name)"
  }
}

# Read the router's DRC report
# An empty report is a clean route, and a missing one is no evidence.
if {![file exists $::env(CHECK_DRC)]} {
  refuse "no DRC report $::env(CHECK_DRC)"
}
set report [open $::env(CHECK_DRC)]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "check_metal_eco_routed: DRC report $::env(CHECK_DRC), $violations violations"

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  refuse "no block in $::env(CHECK_DB)"
}
set dbu [$block getDefUnits]

# Read the nets
set names {}
set source [open $::env(CHECK_NETS)]
foreach line [split [read $source] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend names $line
  }
}
close $source
if {[llength $names] == 0} {
  refuse "$::env(CHECK_NETS) names no net"
}

# Join the pieces of a net
proc find {parent item} {
  upvar $parent up
  while {$up($item) != $item} {
    set up($item) $up($up($item))
    set item $up($item)
  }
  return $item
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Transform a master box to the block by the instance's orientation and place
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  lassign $box x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { set r [list $x0 $y0 $x1 $y1] }
    MX { set r [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
    MY { set r [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
    R180 { set r [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
    default { refuse "instance [$inst getName] has orientation [$inst getOrient]" }
  }
  lassign $r x0 y0 x1 y1
  list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]
}

# Join every wire box that a pin's boxes touch on their own layer
proc join_pin {pin_boxes} {
  upvar boxes boxes parent parent
  set first ""
  foreach pin_box $pin_boxes {
    for {set i 0} {$i < [llength $boxes]} {incr i} {
      set wire_box [lindex $boxes $i]
      if {[lindex $wire_box 0] eq [lindex $pin_box 0] && [touches [lrange $wire_box 1 4] [lrange $pin_box 1 4]]} {
        if {$first eq ""} {
          set first $i
        } else {
          set parent([find parent $i]) [find parent $first]
        }
      }
    }
  }
  expr {$first ne ""}
}

set misses 0
set shape [odb::dbShape]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    puts "  MISS $name: no such net"
    incr misses
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "  MISS $name: no wire"
    incr misses
    continue
  }

  # Collect the wire's boxes by layer
  # The net passes when its boxes and pins form one piece that touches every pin on the pin's own layer.
  # A via's boxes are joined to each other, a segment stands alone.
  set boxes {}
  set groups {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] vx vy
      set group {}
      foreach box [$via getBoxes] {
        lappend group [llength $boxes]
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
          [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
      }
      lappend groups $group
    } else {
      lappend groups [list [llength $boxes]]
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    puts "  MISS $name: a wire without shapes"
    incr misses
    continue
  }

  # Join touching boxes of one layer and the boxes of each via
  array unset parent
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    set parent($i) $i
  }
  foreach group $groups {
    foreach item [lrange $group 1 end] {
      set parent([find parent $item]) [find parent [lindex $group 0]]
    }
  }
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    set first [lindex $boxes $i]
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      set second [lindex $boxes $j]
      if {[lindex $first 0] eq [lindex $second 0] && [touches [lrange $first 1 4] [lrange $second 1 4]]} {
        set parent([find parent $j]) [find parent $i]
      }
    }
  }
  # Join the pieces that meet on a pin, since the pin's own metal connects them
  set pins 0
  set unreached {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set inst [$iterm getInst]
    set pin_boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend pin_boxes [concat [[$box getTechLayer] getName] \
            [placed_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
        }
      }
    }
    if {![join_pin $pin_boxes]} {
      lappend unreached "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    incr pins
    set pin_boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![join_pin $pin_boxes]} {
      lappend unreached "port [$bterm getName]"
    }
  }
  set pieces [dict create]
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    dict set pieces [find parent $i] 1
  }

  set length [format %.1f [expr {[$wire getLength] / double($dbu)}]]
  if {[llength $unreached] > 0} {
    puts "  MISS $name: $pins pins, [llength $unreached] not reached by its wire, such as [lindex $unreached 0]"
    incr misses
  } elseif {[dict size $pieces] > 1} {
    puts "  MISS $name: $pins pins, wire in [dict size $pieces] pieces"
    incr misses
  } else {
    puts "  ok   $name: $pins pins, [llength $boxes] boxes in one piece, $length um"
  }
}

if {$violations > 0} {
  puts "check_metal_eco_routed: FAIL, $violations router violations in $::env(CHECK_DRC)"
  exit 1
}
if {$misses > 0} {
  puts "check_metal_eco_routed: FAIL, $misses of [llength $names] nets not routed to every pin"
  exit 1
}
puts "check_metal_eco_routed: PASS, [llength $names] nets routed to every pin, no router violation"
