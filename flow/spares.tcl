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

# Name the unit of an instance
# A listed unit is the first of SPARE_UNITS whose expression matches the name; any other unit is the first
# level of the name, and cells outside every unit count as top.
set unit_patterns {}
foreach entry $::env(SPARE_UNITS) {
  set split [string first : $entry]
  lappend unit_patterns [string range $entry 0 [expr {$split - 1}]] [string range $entry [expr {$split + 1}] end]
}
proc spare_unit_of {name patterns} {
  set name [string map {\\ ""} $name]
  foreach {unit pattern} $patterns {
    if {[regexp -- $pattern $name]} {
      return $unit
    }
  }
  set unit top
  regexp {^([^./]+)[./]} $name -> unit
  return $unit
}

# Find the clock root of a register
# The clock is followed up through clock gates to the net of a clock port.
proc spare_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      return "NULL"
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return "NULL"
}

# Collect the registers and the cells of each unit
set registers {}
set unit_cells [dict create]
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set unit [spare_unit_of [$inst getName] $unit_patterns]
  dict incr unit_cells $unit
  incr cell_count
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set root [spare_clock_root $inst]
    if {$root eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $unit $root]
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

# Find the register nearest the mean of each grid square's registers
# A module stands there, so that it lands on rows that hold logic, not at the edge of a macro or a crowd.
proc spare_centres {registers pitch core_x core_y least} {
  set squares [dict create]
  foreach register $registers {
    lassign $register x y
    set key [list [expr {int(($x - $core_x) / $pitch)}] [expr {int(($y - $core_y) / $pitch)}]]
    dict lappend squares $key $register
  }
  set centres {}
  foreach key [lsort [dict keys $squares]] {
    set members [dict get $squares $key]
    if {[llength $members] < $least} {
      continue
    }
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
    lappend centres [lrange $best 0 1]
  }
  return $centres
}

# Seed one module on each grid square that holds registers
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set pitch $::env(SPARE_PITCH)
set modules [spare_centres $registers $pitch $core_x $core_y 1]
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
# Modules are then added at the centre of a half-pitch square of four registers or more that lies farthest
# from any module, and the shares checked again, until there are SPARE_MIN_MODULES. The register farthest
# from any module stood at the edge of a crowd, where legalization took a module's cells 27 um from its tie.
set topped 0
while {1} {
  foreach {unit pattern} $unit_patterns {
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
  if {[llength $modules] >= $::env(SPARE_MIN_MODULES)} {
    break
  }
  if {![info exists centres]} {
    set centres [spare_centres $registers [expr {$pitch / 2.0}] $core_x $core_y 4]
  }
  set farthest ""
  set worst -1
  foreach centre $centres {
    lassign $centre x y
    set distance [spare_distance $x $y $modules]
    if {$distance > $worst} {
      set worst $distance
      set farthest $centre
    }
  }
  if {$farthest eq ""} {
    utl::error FLW 995 "Spare modules: no place left for module [expr {[llength $modules] + 1}]."
  }
  lappend modules $farthest
  incr topped
}
utl::info FLW 994 [format "Spare modules: %d added to reach %d." $topped $::env(SPARE_MIN_MODULES)]

# Create the modules
# Every input is tied low through the module's own tie cell. The register takes the clock of the register
# nearest it, from that clock's port net, as a sink of the tree, so that a used spare needs no clock wiring.
# Its scan input and enable are left to the chain stitching, which follows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
set spare_insts {}
foreach module $modules {
  lassign $module x y
  set prefix [format "spare_%02d" $index]
  set clock_net "NULL"
  set nearest 1e9
  foreach register $registers {
    lassign $register rx ry unit root
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set clock_net $root
    }
  }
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
      } elseif {[$mterm getName] ni {SE SI}} {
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
utl::info FLW 990 "Spare modules: $index modules of [expr {[llength $spare_slots] / 2}] spares and a tie created."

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
# Check the ties and the spare share
set tie_fanout 0
set tie_distance 0
foreach net [$block getNets] {
  if {![string match spare_*_low [$net getName]]} {
    continue
  }
  $net setDoNotTouch 1
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  set box [[$driver getInst] getBBox]
  set tie_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set tie_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {(abs($x - $tie_x) + abs($y - $tie_y)) / double($dbu)}]
    set tie_distance [expr {max($tie_distance, $distance)}]
  }
  set tie_fanout [expr {max($tie_fanout, [llength $loads])}]
}
set spare_count [expr {[llength $spare_insts] - $index}]
set share [expr {100.0 * $spare_count / ($cell_count + [llength $spare_insts])}]
utl::info FLW 991 [format "Spare modules: %d spares, %.2f%% of the cells; ties drive at most %d inputs within %.1f um." \
  $spare_count $share $tie_fanout $tie_distance]
if {$tie_fanout > $::env(SPARE_TIE_FANOUT) || $tie_distance > $::env(SPARE_TIE_REACH)} {
  utl::error FLW 992 "Spare modules: a tie is over its limits of $::env(SPARE_TIE_FANOUT) inputs and $::env(SPARE_TIE_REACH) um."
}
if {$share < $::env(SPARE_MIN_SHARE)} {
  utl::error FLW 993 "Spare modules: spares are under $::env(SPARE_MIN_SHARE)% of the cells."
}
