# Spare cell modules

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {$::env(SPARE_REACH) - $::env(SPARE_REACH_MARGIN)}]
set unit_radius $::env(SPARE_UNIT_RADIUS)

# Read the module's cells
set spare_slots {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] slot master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 981 "Spare cell $master_name is not in the libraries."
  }
  lappend spare_slots $slot $master
}
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
  utl::error FLW 982 "Tie cell $::env(SPARE_TIE_CELL) is not in the libraries."
}

# Collect the registers and the cells of each unit
# A unit is the first level of an instance's name, and cells outside every unit count as top.
set registers {}
set unit_cells [dict create]
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set unit top
  regexp {^([^./]+)[./]} $name -> unit
  dict incr unit_cells $unit
  incr cell_count
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $unit]
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 983 "No registers found for the spare modules."
}
utl::info FLW 984 "Spare modules: [llength $registers] registers in $cell_count cells."

# Find the unit that owns most registers near a point
proc spare_unit_at {x y registers radius} {
  set counts [dict create]
  foreach register $registers {
    lassign $register rx ry unit
    if {abs($rx - $x) + abs($ry - $y) <= $radius} {
      dict incr counts $unit
    }
  }
  set best ""
  set most 0
  foreach unit [lsort [dict keys $counts]] {
    if {[dict get $counts $unit] > $most} {
      set best $unit
      set most [dict get $counts $unit]
    }
  }
  return $best
}

# Find the distance from a point to the nearest module
proc spare_distance {x y modules} {
  set nearest 1e9
  foreach module $modules {
    lassign $module mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Seed one module on each grid square that holds registers
# The module stands at the register nearest the mean of the square's registers, so that it lands on rows
# that hold logic.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set pitch $::env(SPARE_PITCH)
set squares [dict create]
foreach register $registers {
  lassign $register x y
  set key [list [expr {int(($x - $core_x) / $pitch)}] [expr {int(($y - $core_y) / $pitch)}]]
  dict lappend squares $key $register
}
set modules {}
foreach key [lsort [dict keys $squares]] {
  set members [dict get $squares $key]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap register $members {lindex $register 0}]] / double([llength $members])}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap register $members {lindex $register 1}]] / double([llength $members])}]
  set best ""
  set nearest 1e9
  foreach register $members {
    lassign $register x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$distance < $nearest} {
      set best $register
      set nearest $distance
    }
  }
  lappend modules [lrange $best 0 1]
}
utl::info FLW 985 "Spare modules: [llength $modules] seeded at a pitch of $pitch um."

# Add modules until every register has one within reach
set added 0
while {1} {
  set farthest ""
  set worst 0
  foreach register $registers {
    lassign $register x y
    set distance [spare_distance $x $y $modules]
    if {$distance > $worst} {
      set worst $distance
      set farthest $register
    }
  }
  if {$worst <= $reach} {
    break
  }
  lappend modules [lrange $farthest 0 1]
  incr added
}
utl::info FLW 986 [format "Spare modules: %d added for reach, worst register %.1f um from a module." $added $worst]

# Give each listed unit at least its share of modules by cell count
# A module serves the unit that owns most registers within the unit radius of it. A unit short of its
# share gets a module at its register farthest from the modules that serve it, among those where it owns
# most registers nearby.
foreach unit $::env(SPARE_UNITS) {
  if {![dict exists $unit_cells $unit]} {
    utl::error FLW 987 "Spare unit $unit has no cells."
  }
  set candidates {}
  foreach register $registers {
    lassign $register x y owner
    if {$owner eq $unit && [spare_unit_at $x $y $registers $unit_radius] eq $unit} {
      lappend candidates [list $x $y]
    }
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 988 "Spare unit $unit owns no neighbourhood of its registers."
  }
  set share [expr {[dict get $unit_cells $unit] / double($cell_count)}]
  while {1} {
    set serving {}
    foreach module $modules {
      lassign $module x y
      if {[spare_unit_at $x $y $registers $unit_radius] eq $unit} {
        lappend serving $module
      }
    }
    if {[llength $serving] >= ceil($share * [llength $modules]) + 1} {
      break
    }
    set best ""
    set worst -1
    foreach candidate $candidates {
      lassign $candidate x y
      set distance [spare_distance $x $y $serving]
      if {$distance > $worst} {
        set worst $distance
        set best $candidate
      }
    }
    lappend modules $best
  }
  utl::info FLW 989 [format "Spare modules: %s has %d of %d modules for %.1f%% of the cells." \
    $unit [llength $serving] [llength $modules] [expr {100.0 * $share}]]
}

# Create the modules
# Every input is tied low through the module's own tie cell, and the register takes the core clock as a
# sink of the tree, so that a used spare needs no clock wiring.
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
set spare_insts {}
foreach module $modules {
  lassign $module x y
  set prefix [format "spare_%02d" $index]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {slot master} $spare_slots {
    set inst [odb::dbInst_create $block $master ${prefix}_$slot]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }

  # Lay the cells out in two rows about the module's place
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {round($x * $dbu) - $width / 4}]
  set cursor $left
  set row 0
  foreach inst $cells {
    if {$row == 0 && $cursor - $left > $width / 2} {
      set cursor $left
      set row 1
    }
    $inst setLocation $cursor [expr {round($y * $dbu) + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    lappend spare_insts $inst
  }
  incr index
}
global_connect
utl::info FLW 990 "Spare modules: $index modules of [expr {[llength $spare_slots] / 2 + 1}] cells created."

# Legalize, then fix the spares in place
# The gates and ties are also kept from every repair. The register stays free, because the tree builder
# stops on a sink that may not be touched, and it has no path for a repair to act on.
detailed_placement
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
