# Spare cell check

set misses 0

proc verdict {name figure target ok} {
  global misses
  set mark ok
  if {!$ok} {
    set mark MISS
    incr misses
  }
  puts [format "  %-34s %-34s target %-24s %s" $name $figure $target $mark]
}

# Print a miss with no figure of its own
proc miss {text} {
  global misses
  incr misses
  puts "  MISS $text"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc percent {part whole} {
  return [expr {$whole == 0 ? 0.0 : 100.0 * $part / $whole}]
}

# Name an instance's unit
# A listed unit is the first entry of SPARE_UNITS whose expression matches the name; any other unit is the
# first level of the name.
set unit_patterns {}
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  foreach {unit pattern} $::unit_patterns {
    if {[regexp -- $pattern $name]} {
      return $unit
    }
  }
  set unit top
  regexp {^([^./]+)[./]} $name -> unit
  return $unit
}

# Read a setting from a make file, continued lines joined
proc setting {path name} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {\\\n} $text " " text
  set value ""
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> found]} {
      set value [regsub -all {\s+} $found " "]
    }
  }
  if {$value eq ""} {
    error "$name is not set in $path"
  }
  if {[string first "\$" $value] >= 0} {
    error "$name refers to another variable in $path ($value)"
  }
  return $value
}

proc number_setting {path name} {
  set value [setting $path $name]
  if {![string is double -strict $value] || $value < 0} {
    error "$name is $value in $path, not a number"
  }
  return $value
}

proc read_layout {path} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $path
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in $path"
  }
  return $block
}

# The net on an instance's pin, or an empty string
proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Collect the spares of the loaded layout
# Each spare gives its master, place, orientation and status, and each tie the sorted pins of its net.
# The database holds the DEF's FIXED as FIRM, so both are written FIXED here.
proc spare_facts {block} {
  set cells [dict create]
  set ties [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {FIRM LOCKED}} {
      set status FIXED
    }
    dict set cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $status]
    if {[regexp {^spare_\d+_tie$} $name]} {
      set pins {}
      foreach iterm [signal_pins $inst OUTPUT] {
        set net [pin_net $iterm]
        if {$net eq ""} {
          continue
        }
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            lappend pins [pin_name $load]
          }
        }
        foreach port [$net getBTerms] {
          lappend pins "port [$port getName]"
        }
      }
      dict set ties $name [lsort $pins]
    }
  }
  return [list $cells $ties]
}

# Print a list of items, the first few only
proc list_some {items {count 5}} {
  foreach item [lrange $items 0 [expr {$count - 1}]] {
    puts "    $item"
  }
  if {[llength $items] > $count} {
    puts "    and [expr {[llength $items] - $count}] more"
  }
}

# Walk a clock net up through buffers, inverters and clock gates to a port
proc clock_source {net} {
  for {set level 0} {$level < 200} {incr level} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return "port [[lindex $ports 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next ""
    if {[string match ICG* $master]} {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        set next [pin_net $clock]
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set inputs [signal_pins $inst INPUT]
      if {[llength $inputs] == 1} {
        set next [pin_net [lindex $inputs 0]]
      }
    } else {
      return "[$inst getName] ($master)"
    }
    if {$next eq ""} {
      return "[$inst getName] with an open input"
    }
    set net $next
  }
  return "a chain of over 200 cells"
}

# Count the loads of a scan link that are neither a scan input nor the chain's output buffer
# Buffers on the link are followed to their own loads.
proc chain_loads {net driver {depth 0}} {
  if {$depth > 20} {
    return 1
  }
  set count [llength [$net getBTerms]]
  foreach load [$net getITerms] {
    if {$load eq $driver} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[[$load getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
      continue
    }
    set outputs [signal_pins $inst OUTPUT]
    if {[regexp {^(BUF|HB)} $master] && [llength $outputs] == 1 && [pin_net [lindex $outputs 0]] ne ""} {
      incr count [chain_loads [pin_net [lindex $outputs 0]] [lindex $outputs 0] [expr {$depth + 1}]]
      continue
    }
    incr count
  }
  return $count
}

proc run_checks {} {
  global dbu

  # Read the inputs
  foreach name {CHECK_DEF CHECK_LEFS CHECK_CONFIG} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "$name is not set"
    }
  }
  set reference ""
  if {[info exists ::env(CHECK_REFERENCE_DEF)]} {
    set reference [string trim $::env(CHECK_REFERENCE_DEF)]
  }
  set used {}
  if {[info exists ::env(CHECK_ECO_SPARES)]} {
    set used [string trim $::env(CHECK_ECO_SPARES)]
  }
  foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_CONFIG) $reference] {
    if {![file isfile $path] || ![file readable $path]} {
      error "cannot read $path"
    }
  }
  set config $::env(CHECK_CONFIG)
  set slots [dict create]
  foreach entry [setting $config SPARE_CELLS] {
    if {![regexp {^([A-Za-z0-9]+):(\S+)$} $entry -> slot master]} {
      error "SPARE_CELLS entry $entry is not SLOT:MASTER"
    }
    dict set slots $slot $master
  }
  set tie_master [setting $config SPARE_TIE_CELL]
  set clock_ports [setting $config SPARE_CLOCKS]
  set units {}
  set ::unit_patterns {}
  foreach entry [setting $config SPARE_UNITS] {
    if {![regexp {^([A-Za-z0-9_]+):(.+)$} $entry -> unit pattern]} {
      error "SPARE_UNITS entry $entry is not NAME:EXPRESSION"
    }
    lappend units $unit
    lappend ::unit_patterns $unit $pattern
  }
  set tie_fanout [number_setting $config SPARE_TIE_FANOUT]
  set tie_reach [number_setting $config SPARE_TIE_REACH]
  set reach [number_setting $config SPARE_REACH]
  set radius [number_setting $config SPARE_UNIT_RADIUS]
  set min_share [number_setting $config SPARE_MIN_SHARE]
  puts "check_spares: settings from $config: [dict size $slots] slots and a tie of $tie_master, reach $reach um,\
    unit radius $radius um, tie fan-out $tie_fanout and reach $tie_reach um, at least $min_share% spares"

  # Take the spares of the placed layout
  if {$reference ne ""} {
    puts "check_spares: reading the reference $reference"
    lassign [spare_facts [read_layout $reference]] reference_cells reference_ties
    if {[dict size $reference_cells] == 0} {
      error "no spare in $reference"
    }
    ord::clear
  }

  puts "check_spares: reading $::env(CHECK_DEF)"
  set block [read_layout $::env(CHECK_DEF)]
  set dbu [$block getDefUnits]
  set db [ord::get_db]
  foreach master [concat [dict values $slots] $tie_master] {
    if {[$db findMaster $master] eq "NULL"} {
      error "$master of the settings is in no LEF"
    }
  }
  foreach clock_port $clock_ports {
    if {[$block findBTerm $clock_port] eq "NULL"} {
      error "no port $clock_port in $::env(CHECK_DEF)"
    }
  }

  # Sort the instances
  # Macros, taps, fillers and decaps count as no cell. Flops are found by master name, so clock gates
  # and latches are left out of the registers.
  set kinds [dict create macro 0 tap 0 filler 0 other_physical 0 register 0 clock_gate 0 tie 0 logic 0 spare 0]
  set unit_cells [dict create]
  set registers {}
  set modules [dict create]
  set spare_names [dict create]
  set malformed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    set name [$inst getName]
    if {[$master isBlock]} {
      dict incr kinds macro
      continue
    }
    if {$type eq "CORE_WELLTAP"} {
      dict incr kinds tap
      continue
    }
    if {$type eq "CORE_SPACER"} {
      dict incr kinds filler
      continue
    }
    if {$type eq "CORE_ANTENNACELL" || [regexp {^(ENDCAP|PAD|COVER|RING)} $type]} {
      dict incr kinds other_physical
      continue
    }
    if {[string match spare_* $name]} {
      dict incr kinds spare
      dict set spare_names $name $inst
      if {[regexp {^spare_(\d{2,})_([A-Za-z0-9]+)$} $name -> index slot]} {
        dict set modules $index $slot $inst
      } else {
        lappend malformed $name
      }
      continue
    }
    dict incr unit_cells [unit_of $name]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master_name]} {
      dict incr kinds register
      lappend registers [list $name [centre $inst]]
    } elseif {[string match ICG* $master_name]} {
      dict incr kinds clock_gate
    } elseif {[string match CORE_TIE* $type]} {
      dict incr kinds tie
    } else {
      dict incr kinds logic
    }
  }
  set spares [dict get $kinds spare]
  if {$spares == 0} {
    error "no spare in $::env(CHECK_DEF)"
  }
  if {[llength $registers] == 0} {
    error "no register in $::env(CHECK_DEF)"
  }
  set functional [expr {[dict get $kinds register] + [dict get $kinds clock_gate] + [dict get $kinds tie] + [dict get $kinds logic]}]
  set cells [expr {$functional + $spares}]
  foreach name $used {
    if {![dict exists $spare_names $name]} {
      error "CHECK_ECO_SPARES names $name, which is no spare of $::env(CHECK_DEF)"
    }
  }

  # Report the cells by kind
  puts "check_spares: cells"
  puts [format "  %-34s %d" cells $cells]
  foreach {kind label} {register "flops" clock_gate "clock gates" tie "ties" logic "other logic" spare "spares"} {
    puts [format "  %-34s %d" "  $label" [dict get $kinds $kind]]
  }
  puts [format "  %-34s %d macros, %d taps, %d fillers and decaps, %d others" "not counted" \
    [dict get $kinds macro] [dict get $kinds tap] [dict get $kinds filler] [dict get $kinds other_physical]]
  set share [percent $spares $cells]
  verdict "spare share" [format "%d of %d, %.2f%%" $spares $cells $share] ">= $min_share%" [expr {$share >= $min_share}]

  # Check each module's slots and tie
  puts "check_spares: modules"
  set module_count [dict size $modules]
  set wanted [dict merge $slots [dict create tie $tie_master]]
  foreach slot [dict keys $wanted] {
    set count 0
    dict for {index members} $modules {
      if {[dict exists $members $slot] && [[[dict get $members $slot] getMaster] getName] eq [dict get $wanted $slot]} {
        incr count
      }
    }
    puts [format "  %-34s %d" "  $slot [dict get $wanted $slot]" $count]
  }
  set complete 0
  foreach index [lsort [dict keys $modules]] {
    set problems {}
    dict for {slot master} $wanted {
      if {![dict exists $modules $index $slot]} {
        lappend problems "no $slot"
        continue
      }
      set found [[[dict get $modules $index $slot] getMaster] getName]
      if {$found ne $master} {
        lappend problems "$slot is $found, not $master"
      }
    }
    foreach slot [dict keys [dict get $modules $index]] {
      if {![dict exists $wanted $slot]} {
        lappend problems "spare_${index}_$slot is no slot"
      }
    }
    if {[llength $problems] > 0} {
      miss "module spare_$index: [join $problems {, }]"
    } else {
      incr complete
    }
  }
  foreach name $malformed {
    miss "spare name $name is not spare_NN_SLOT"
  }
  verdict "complete modules" "$complete of $module_count" "all" [expr {$complete == $module_count}]
  set loose {}
  dict for {name inst} $spare_names {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose "$name [$inst getPlacementStatus]"
    }
  }
  verdict "spares not fixed" [llength $loose] 0 [expr {[llength $loose] == 0}]
  list_some $loose

  # Place each module at the mean of its cells
  set centres {}
  foreach index [lsort [dict keys $modules]] {
    set sum_x 0.0
    set sum_y 0.0
    set members [dict values [dict get $modules $index]]
    foreach inst $members {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list $index [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  # Find each register's nearest module
  puts "check_spares: reach of [llength $registers] flops"
  set worst -1.0
  set worst_register ""
  set far {}
  foreach register $registers {
    lassign $register name point
    set nearest 1e12
    set nearest_module ""
    foreach module $centres {
      lassign $module index x y
      set gap [distance $point [list $x $y]]
      if {$gap < $nearest} {
        set nearest $gap
        set nearest_module spare_$index
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_register "$name to $nearest_module"
    }
    if {$nearest > $reach} {
      lappend far [format "%s %.1f um from %s" $name $nearest $nearest_module]
    }
  }
  verdict "worst flop to module" [format "%.1f um" $worst] "<= $reach um" [expr {$worst <= $reach}]
  puts "    $worst_register"
  verdict "flops beyond reach" [llength $far] 0 [expr {[llength $far] == 0}]
  list_some $far

  # Give each module the unit that owns most flops near it
  # Equal counts go to the unit first in name order, as in the flow.
  puts "check_spares: units"
  set served [dict create]
  foreach module $centres {
    lassign $module index x y
    set counts [dict create]
    foreach register $registers {
      lassign $register name point
      if {[distance $point [list $x $y]] <= $radius} {
        dict incr counts [unit_of $name]
      }
    }
    set owner none
    set most 0
    foreach unit [lsort [dict keys $counts]] {
      if {[dict get $counts $unit] > $most} {
        set owner $unit
        set most [dict get $counts $unit]
      }
    }
    dict incr served $owner
  }
  foreach unit $units {
    set unit_modules [expr {[dict exists $served $unit] ? [dict get $served $unit] : 0}]
    set unit_count [expr {[dict exists $unit_cells $unit] ? [dict get $unit_cells $unit] : 0}]
    if {$unit_count == 0} {
      error "unit $unit of SPARE_UNITS has no cells"
    }
    set module_share [percent $unit_modules $module_count]
    set cell_share [percent $unit_count $functional]
    verdict "$unit modules" [format "%d of %d, %.1f%%" $unit_modules $module_count $module_share] \
      [format ">= %.1f%% (%d cells)" $cell_share $unit_count] [expr {$unit_modules * $functional >= $unit_count * $module_count}]
  }
  set others {}
  foreach unit [lsort [dict keys $served]] {
    if {$unit ni $units} {
      lappend others "$unit [dict get $served $unit]"
    }
  }
  puts [format "  %-34s %s" "other modules" [expr {[llength $others] > 0 ? [join $others {, }] : "none"}]]

  # Find the tie nets
  set tie_nets [dict create]
  dict for {index members} $modules {
    if {![dict exists $members tie]} {
      continue
    }
    set tie [dict get $members tie]
    foreach iterm [signal_pins $tie OUTPUT] {
      set net [pin_net $iterm]
      if {$net ne ""} {
        dict set tie_nets [$net getName] $index
      }
    }
  }

  # Check each tie's loads
  puts "check_spares: ties"
  set worst_fanout -1
  set worst_fanout_tie ""
  set worst_gap -1.0
  set worst_gap_tie ""
  set bad_ties 0
  foreach index [lsort [dict keys $modules]] {
    if {![dict exists $modules $index tie]} {
      continue
    }
    set tie [dict get $modules $index tie]
    set tie_name [$tie getName]
    set tie_point [centre $tie]
    set exempt [expr {$tie_name in $used}]
    set loads 0
    set foreign {}
    set far_pins {}
    foreach iterm [signal_pins $tie OUTPUT] {
      set net [pin_net $iterm]
      if {$net eq ""} {
        continue
      }
      foreach port [$net getBTerms] {
        lappend foreign "port [$port getName]"
      }
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        incr loads
        set load_inst [$load getInst]
        set load_name [$load_inst getName]
        if {![regexp "^spare_${index}_\[A-Za-z0-9\]+\$" $load_name]} {
          lappend foreign [pin_name $load]
        }
        set gap [distance $tie_point [centre $load_inst]]
        if {$exempt} {
          continue
        }
        if {$gap > $worst_gap} {
          set worst_gap $gap
          set worst_gap_tie "$tie_name to [pin_name $load]"
        }
        if {$gap > $tie_reach} {
          lappend far_pins [format "%s %.1f um" [pin_name $load] $gap]
        }
      }
    }
    if {$loads > $worst_fanout} {
      set worst_fanout $loads
      set worst_fanout_tie $tie_name
    }
    set problems {}
    if {$loads > $tie_fanout} {
      lappend problems "$loads inputs, over the fan-out of $tie_fanout"
    }
    if {[llength $foreign] > 0 && !$exempt} {
      lappend problems "drives [llength $foreign] pins outside its module ([join [lrange $foreign 0 2] {, }])"
    }
    if {[llength $far_pins] > 0 && !$exempt} {
      lappend problems "[llength $far_pins] inputs beyond $tie_reach um ([join [lrange $far_pins 0 2] {, }])"
    }
    if {[llength $problems] > 0} {
      miss "tie $tie_name: [join $problems {; }]"
      incr bad_ties
    }
  }
  verdict "worst tie fan-out" $worst_fanout "<= $tie_fanout" [expr {$worst_fanout <= $tie_fanout}]
  puts "    $worst_fanout_tie"
  verdict "farthest tie input" [format "%.1f um" $worst_gap] "<= $tie_reach um" [expr {$worst_gap <= $tie_reach}]
  puts "    $worst_gap_tie"

  # Check the spares' inputs, clocks and outputs
  # A spare that an ECO used may take functional nets on its pins, but its register keeps the clock.
  puts "check_spares: spare pins"
  set off_tie {}
  set loaded {}
  set unclocked {}
  dict for {index members} $modules {
    dict for {slot inst} $members {
      if {$slot eq "tie"} {
        continue
      }
      set name [$inst getName]
      set exempt [expr {$name in $used}]
      foreach iterm [signal_pins $inst INPUT] {
        set net [pin_net $iterm]
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
          set source [expr {$net eq "" ? "no net" : [clock_source $net]}]
          if {$source ni [lmap port $clock_ports {string cat "port " $port}]} {
            lappend unclocked "[pin_name $iterm] from $source"
          }
          continue
        }

        # Leave the register's scan pins to the chains, but not open
        if {$slot eq "reg" && [$mterm getName] in {SE SI}} {
          if {$net eq ""} {
            lappend off_tie "[pin_name $iterm] open"
          }
          continue
        }
        if {$exempt} {
          continue
        }
        if {$net eq ""} {
          lappend off_tie "[pin_name $iterm] open"
        } elseif {![dict exists $tie_nets [$net getName]]} {
          lappend off_tie "[pin_name $iterm] on functional net [$net getName]"
        }
      }
      if {$exempt} {
        continue
      }
      foreach iterm [signal_pins $inst OUTPUT] {
        set net [pin_net $iterm]
        if {$net eq ""} {
          continue
        }
        set count [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]

        # Let a register drive the next scan input of its chain, or the chain's output buffer, through the
        # hold buffers of the link
        if {$slot eq "reg"} {
          set count [chain_loads $net $iterm]
        }
        if {$count > 0} {
          lappend loaded "[pin_name $iterm] drives $count loads on [$net getName]"
        }
      }
    }
  }
  verdict "spare inputs off a tie net" [llength $off_tie] 0 [expr {[llength $off_tie] == 0}]
  list_some $off_tie
  verdict "spare outputs with a load" [llength $loaded] 0 [expr {[llength $loaded] == 0}]
  list_some $loaded
  verdict "spare clocks not from [join $clock_ports { or }]" [llength $unclocked] 0 [expr {[llength $unclocked] == 0}]
  list_some $unclocked
  if {[llength $used] > 0} {
    puts "  used by an ECO, connections not checked: [join $used {, }]"
  }

  # Compare with the placed layout
  if {$reference eq ""} {
    puts "check_spares: no reference layout, untouched rule not checked"
    return
  }
  puts "check_spares: against $reference"
  lassign [spare_facts $block] cells_now ties_now
  set added {}
  set removed {}
  set changed {}
  dict for {name facts} $reference_cells {
    if {![dict exists $cells_now $name]} {
      lappend removed $name
      continue
    }
    lassign $facts master location orient status
    lassign [dict get $cells_now $name] master_now location_now orient_now status_now
    set differences {}
    if {$master_now ne $master} {
      lappend differences "master $master_now, was $master"
    }
    if {$location_now ne $location} {
      lappend differences [format "moved by %.3f, %.3f um" [um [expr {[lindex $location_now 0] - [lindex $location 0]}]] \
        [um [expr {[lindex $location_now 1] - [lindex $location 1]}]]]
    }
    if {$orient_now ne $orient} {
      lappend differences "orientation $orient_now, was $orient"
    }
    if {$status_now ne $status} {
      lappend differences "status $status_now, was $status"
    }
    if {[llength $differences] > 0} {
      lappend changed "$name: [join $differences {, }]"
    }
  }
  dict for {name facts} $cells_now {
    if {![dict exists $reference_cells $name]} {
      lappend added $name
    }
  }

  # Compare each tie's pins, those of ECO spares left out
  set rewired {}
  dict for {tie pins} $reference_ties {
    if {![dict exists $ties_now $tie]} {
      continue
    }
    set keep {}
    foreach list [list $pins [dict get $ties_now $tie]] {
      set kept {}
      foreach pin $list {
        set owner [lindex [split $pin /] 0]
        if {$owner in $used || ($tie in $used && ![string match spare_* $owner])} {
          continue
        }
        lappend kept $pin
      }
      lappend keep $kept
    }
    lassign $keep before after
    if {$before ne $after} {
      set lost {}
      set gained {}
      foreach pin $before {
        if {$pin ni $after} {
          lappend lost $pin
        }
      }
      foreach pin $after {
        if {$pin ni $before} {
          lappend gained $pin
        }
      }
      set parts {}
      if {[llength $lost] > 0} {
        lappend parts "lost [llength $lost] ([join [lrange $lost 0 2] {, }])"
      }
      if {[llength $gained] > 0} {
        lappend parts "gained [llength $gained] ([join [lrange $gained 0 2] {, }])"
      }
      lappend rewired "$tie: [join $parts {, }]"
    }
  }
  verdict "spares kept" "[expr {[dict size $reference_cells] - [llength $removed]}] of [dict size $reference_cells]" "all" [expr {[llength $removed] == 0}]
  list_some $removed
  verdict "spares added" [llength $added] 0 [expr {[llength $added] == 0}]
  list_some $added
  verdict "spares changed" [llength $changed] 0 [expr {[llength $changed] == 0}]
  list_some $changed
  verdict "ties with other pins" [llength $rewired] 0 [expr {[llength $rewired] == 0}]
  list_some $rewired
}

if {[catch run_checks message]} {
  puts "check_spares: FAIL, cannot check: $message"
  exit 2
}
if {$misses > 0} {
  puts "check_spares: FAIL, $misses misses"
  exit 1
}
puts "check_spares: PASS"
exit 0
