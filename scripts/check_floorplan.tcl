# Floorplan and scan check

set misses 0

proc verdict {name figure target ok} {
  global misses
  if {$ok} {
    puts [format "  %-34s %-26s target %-22s ok" $name $figure $target]
  } else {
    puts [format "  %-34s %-26s target %-22s MISS" $name $figure $target]
    incr misses
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Read a setting from a make file
proc setting {path name} {
  set file [open $path]
  set text [read $file]
  close $file
  set value ""
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> found]} {
      set value $found
    }
  }
  return $value
}

proc run_checks {} {
  global misses dbu

  # Read the inputs
  foreach name {CHECK_DEF CHECK_NETLIST CHECK_CONFIG CHECK_LEFS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "$name is not set"
    }
  }
  foreach path [concat $::env(CHECK_DEF) $::env(CHECK_NETLIST) $::env(CHECK_CONFIG) $::env(CHECK_LEFS)] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  puts "check_floorplan: reading $::env(CHECK_DEF)"
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set db [ord::get_db]
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in $::env(CHECK_DEF)"
  }
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_left [um [$core xMin]]
  set core_bottom [um [$core yMin]]
  set core_right [um [$core xMax]]
  set core_top [um [$core yMax]]
  set core_width [expr {$core_right - $core_left}]
  set core_height [expr {$core_top - $core_bottom}]
  if {$core_width <= 0 || $core_height <= 0} {
    error "no core area in $::env(CHECK_DEF)"
  }
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    error "no rows in $::env(CHECK_DEF)"
  }
  set site [[lindex $rows 0] getSite]
  set site_width [um [$site getWidth]]
  set row_height [um [$site getHeight]]

  # Check the flow settings
  puts "check_floorplan: settings in $::env(CHECK_CONFIG)"
  foreach {name target} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 CORE_UTILIZATION 52 CORE_ASPECT_RATIO 0.5} {
    set value [setting $::env(CHECK_CONFIG) $name]
    verdict $name $value $target [expr {$value eq $target}]
  }

  # Sum the synthesized cells
  puts "check_floorplan: start utilization from $::env(CHECK_NETLIST)"
  set file [open $::env(CHECK_NETLIST)]
  set netlist [read $file]
  close $file
  set modules [regexp -all -line {^\s*module\s} $netlist]
  if {$modules != 1} {
    error "$::env(CHECK_NETLIST) holds $modules modules, not one flat module"
  }
  set start_area 0.0
  set start_cells 0
  foreach {match master_name} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $netlist] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      continue
    }
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr start_cells
  }
  if {$start_cells == 0} {
    error "no library cells found in $::env(CHECK_NETLIST)"
  }
  set core_area [expr {$core_width * $core_height}]
  set start_utilization [expr {$start_area / $core_area}]
  verdict "synthesized instances" $start_cells "" 1
  verdict "start utilization" [format %.4f $start_utilization] "0.52 +- 0.01" [expr {abs($start_utilization - 0.52) <= 0.01}]
  set aspect [expr {$core_width / $core_height}]
  verdict "core width / height" [format "%.2f / %.2f = %.3f" $core_width $core_height $aspect] "2.0 +- 0.02" [expr {abs($aspect - 2.0) <= 0.02}]

  # Check the macro rows
  puts "check_floorplan: macros"
  set north {}
  set south {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    set name [$inst getName]
    if {![regexp {g_bank\D{0,3}(\d+).*g_slice\D{0,3}(\d+)} $name -> bank slice]} {
      verdict "macro name" $name "g_bank, g_slice" 0
      continue
    }
    set box [$inst getBBox]
    set left [um [$box xMin]]
    set bottom [um [$box yMin]]
    set right [um [$box xMax]]
    set top [um [$box yMax]]
    lappend macros [list $left $bottom $right $top]
    set entry [list $left $right $slice $bank [$inst getOrient] $name]
    if {[$inst getOrient] ni {R0 MY}} {
      verdict "orientation $name" [$inst getOrient] "R0 or MY" 0
    }
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
      verdict "fixed $name" $status "FIRM or LOCKED" 0
    }
    set grid_x [expr {($left - $core_left) / $site_width}]
    set grid_y [expr {($bottom - $core_bottom) / $row_height}]
    if {abs($grid_x - round($grid_x)) > 1e-3 || abs($grid_y - round($grid_y)) > 1e-3} {
      verdict "site grid $name" [format "%.3f %.3f" $left $bottom] "site multiple" 0
    }
    if {abs($top - $core_top) < $row_height} {
      lappend north $entry
    } elseif {abs($bottom - $core_bottom) < 0.001} {
      lappend south $entry
    } else {
      verdict "row of $name" [format "y %.3f..%.3f" $bottom $top] "against an edge" 0
    }
  }
  verdict "fakeram_256x64 macros" [llength $macros] 16 [expr {[llength $macros] == 16}]
  foreach {row_name row_slices row} [list north {2 3} $north south {0 1} $south] {
    set row [lsort -real -index 0 $row]
    set slices [lsort -unique [lmap entry $row {lindex $entry 2}]]
    verdict "$row_name row slices" $slices $row_slices [expr {$slices eq $row_slices && [llength $row] == 8}]
    if {[llength $row] != 8} {
      continue
    }
    set order [lmap entry $row {lindex $entry 2}]
    set grouped [expr {[lsort -unique [lrange $order 0 3]] eq [lindex $order 0] && [lsort -unique [lrange $order 4 7]] eq [lindex $order 4]}]
    verdict "$row_name slices side by side" $order "4 and 4" $grouped
    set orients [lmap entry $row {lindex $entry 4}]
    verdict "$row_name orientations" $orients "R0 MY pairs" [expr {$orients eq {R0 MY R0 MY R0 MY R0 MY}}]
    set narrowest 1e9
    set widest_join 0.0
    for {set index 0} {$index < 7} {incr index} {
      set gap [expr {[lindex $row [expr {$index + 1}] 0] - [lindex $row $index 1]}]
      if {$index % 2 == 0} {
        set widest_join [expr {max($widest_join, $gap)}]
      } else {
        set narrowest [expr {min($narrowest, $gap)}]
      }
    }
    verdict "$row_name pin channels" [format "%.2f um" $narrowest] ">= 10 um" [expr {$narrowest >= 10.0}]
    verdict "$row_name pairs back to back" [format "%.2f um apart" $widest_join] "< 0.27 um" [expr {$widest_join < 0.27}]
    set west [expr {[lindex $row 0 0] - $core_left}]
    set east [expr {$core_right - [lindex $row end 1]}]
    set length [expr {[lindex $row end 1] - [lindex $row 0 0]}]
    verdict "$row_name west strip" [format "%.2f um" $west] ">= 15 um" [expr {$west >= 15.0}]
    verdict "$row_name east / west strip" [format "%.2f" [expr {$east / max($west, 1e-3)}]] "1.5 to 2.5" [expr {$east >= 1.5 * $west && $east <= 2.5 * $west}]
    verdict "$row_name length" [format "%.2f um" $length] "" 1
  }

  # Check the keep-outs beside the macros
  puts "check_floorplan: rows and keep-outs"
  set shortest 1e9
  set closest 1e9
  foreach row $rows {
    set box [$row getBBox]
    set left [um [$box xMin]]
    set bottom [um [$box yMin]]
    set right [um [$box xMax]]
    set top [um [$box yMax]]
    set shortest [expr {min($shortest, $right - $left)}]
    foreach macro $macros {
      lassign $macro macro_left macro_bottom macro_right macro_top
      set dx [expr {max($macro_left - $right, $left - $macro_right, 0.0)}]
      set dy [expr {max($macro_bottom - $top, $bottom - $macro_top, 0.0)}]
      set closest [expr {min($closest, max($dx, $dy))}]
    }
  }
  verdict "shortest row" [format "%.2f um" $shortest] ">= 14 um" [expr {$shortest >= 14.0}]
  verdict "row to macro keep-out" [format "%.3f um" $closest] ">= 1 um" [expr {$closest >= 0.999}]

  # Check the pin sides and layers
  puts "check_floorplan: pins"
  set sides {smp_ west eq_ east hz_ north reg_ north clk_reg north rst_reg_n north clk_core south rst_core_n south scan_ south}
  set die_left [um [$die xMin]]
  set die_right [um [$die xMax]]
  set die_bottom [um [$die yMin]]
  set die_top [um [$die yMax]]
  set wrong {}
  set over_macro {}
  set high {}
  set checked 0
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$supply} {
          if {$layer eq "M9"} {
            incr supply_pins
          }
          continue
        }
        if {$layer in {M8 M9 Pad} || [[$box getTechLayer] getRoutingLevel] > 7} {
          lappend high "$name $layer"
        }
      }
    }
    if {$supply} {
      continue
    }
    incr checked
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set distances [list west [expr {$x - $die_left}] east [expr {$die_right - $x}] south [expr {$y - $die_bottom}] north [expr {$die_top - $y}]]
    set side west
    set nearest 1e9
    foreach {edge distance} $distances {
      if {$distance < $nearest} {
        set nearest $distance
        set side $edge
      }
    }
    set expected ""
    foreach {prefix edge} $sides {
      if {[string match $prefix* $name]} {
        set expected $edge
        break
      }
    }
    if {$side ne $expected} {
      lappend wrong "$name on $side"
    }
    if {$side eq "north"} {
      foreach entry $north {
        if {$x > [lindex $entry 0] && $x < [lindex $entry 1]} {
          lappend over_macro $name
        }
      }
    }
    if {$name eq "clk_core"} {
      set offset [expr {abs($x - ($die_left + $die_right) / 2.0)}]
      verdict "clk_core from south middle" [format "%.2f um" $offset] "<= 2% of width" [expr {$side eq "south" && $offset <= 0.02 * ($die_right - $die_left)}]
    }
  }
  verdict "signal pins on their sides" "[llength $wrong] of $checked wrong" 0 [expr {[llength $wrong] == 0 && $checked > 0}]
  foreach item [lrange $wrong 0 4] {
    puts "    $item"
  }
  verdict "north pins beside the macros" "[llength $over_macro] over a macro" 0 [expr {[llength $over_macro] == 0}]
  verdict "signal pins above M7" [llength $high] 0 [expr {[llength $high] == 0}]
  verdict "supply pins on M9" $supply_pins ">= 2" [expr {$supply_pins >= 2}]

  # Check that M8 and M9 carry supply only
  set signal_high 0
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {$supply} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[[$box getTechLayer] getRoutingLevel] > 7} {
          incr signal_high
        }
      }
    }
  }
  set file [open $::env(CHECK_DEF)]
  set def [read $file]
  close $file
  set nets_start [string first "\nNETS " $def]
  if {$nets_start >= 0} {
    set nets_text [string range $def $nets_start [string first "\nEND NETS" $def $nets_start]]
    incr signal_high [regexp -all {(?:ROUTED|FIXED|COVER|NEW)\s+(?:M8|M9|Pad)\s} $nets_text]
  }
  verdict "signal wires above M7" $signal_high 0 [expr {$signal_high == 0}]

  # Check the scan swap
  puts "check_floorplan: scan flops"
  set plain {}
  set scan 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      incr scan
    } elseif {[string match DFF* $master_name]} {
      lappend plain "[$inst getName] ($master_name)"
    }
  }
  verdict "scan flops" $scan "> 0" [expr {$scan > 0}]
  verdict "flops without scan" [llength $plain] 0 [expr {[llength $plain] == 0}]
  foreach item [lrange $plain 0 4] {
    puts "    $item"
  }
}

if {[catch run_checks message]} {
  puts "check_floorplan: FAIL, cannot check: $message"
  exit 1
}
if {$misses > 0} {
  puts "check_floorplan: FAIL, $misses misses"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
