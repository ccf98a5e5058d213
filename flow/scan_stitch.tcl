# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set core_chains 7
set column_width 5.0
set leaf_fanout 24
set trunk_fanout 16
set leaf_buffer BUFx4f_ASAP7_75t_R
set trunk_buffer BUFx12f_ASAP7_75t_R
set output_buffer BUFx2_ASAP7_75t_R

# Collect the scan flops of a clock
# The clock query follows the clock gates, and the macros drop out because they have no SI pin.
proc clock_scan_flops {clock_name} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

set core_flops [clock_scan_flops clk_core]
set reg_flops [clock_scan_flops clk_reg]

# Check that every scan flop has exactly one clock
set clocked [dict create]
foreach inst [concat $core_flops $reg_flops] {
  dict incr clocked [$inst getName]
}
set unclocked {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set count [expr {[dict exists $clocked [$inst getName]] ? [dict get $clocked [$inst getName]] : 0}]
  if {$count != 1} {
    lappend unclocked "[$inst getName] ($count clocks)"
  }
}
if {[llength $unclocked] > 0} {
  utl::error FLW 941 "Scan stitch: [llength $unclocked] scan flops are not on exactly one clock, such as [lindex $unclocked 0]."
}
utl::info FLW 942 "Scan stitch: [llength $core_flops] flops on clk_core, [llength $reg_flops] on clk_reg."

# Find the synchronizers' first stages
set first_stages {}
foreach inst [concat $core_flops $reg_flops] {
  if {[string match "*first_stage*" [$inst getName]]} {
    lappend first_stages $inst
  }
}
utl::info FLW 943 "Scan stitch: synchronizer first stages [lmap inst $first_stages {$inst getName}]."

# Order flops west to east in columns, sweeping up and down by turns
proc snake_order {flops column_width} {
  set column_dbu [expr {$column_width * [[ord::get_db_block] getDefUnits]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $column_dbu)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Move the last flop that is no first stage to the end of the chain
# A first stage at the end would drive scan_out as well as its second stage, which the crossing
# check takes for a broken synchronizer.
proc end_off_first_stage {chain first_stages} {
  set index [expr {[llength $chain] - 1}]
  while {[lindex $chain $index] in $first_stages} {
    incr index -1
  }
  set flop [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $flop]]
}

# Split the core flops into bands of equal count, south to north
set by_height {}
foreach inst $core_flops {
  lappend by_height [list [lindex [$inst getLocation] 1] $inst]
}
set by_height [lmap entry [lsort -integer -index 0 $by_height] {lindex $entry 1}]
set chains {}
set start 0
for {set chain_index 0} {$chain_index < $core_chains} {incr chain_index} {
  set end [expr {(($chain_index + 1) * [llength $by_height]) / $core_chains}]
  set band [lrange $by_height $start [expr {$end - 1}]]
  lappend chains [end_off_first_stage [snake_order $band $column_width] $first_stages]
  set start $end
}
lappend chains [end_off_first_stage [snake_order $reg_flops $column_width] $first_stages]

# Get a port's net, making one if the port has none
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 944 "Scan stitch: port $name not found."
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Remove ties and buffers left without loads, and then their own input nets
proc remove_unloaded {nets} {
  set removed 0
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net] || [llength [$net getBTerms]] > 0} {
      continue
    }
    dict set seen $net 1
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    foreach inst $drivers {
      if {![string match {TIE*} [[$inst getMaster] getName]] && ![string match {BUF*} [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Stitch each chain from scan_in through SI and QN to scan_out
set freed_nets {}
set old_drivers 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance"
for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
  set chain [lindex $chains $chain_index]
  set previous [port_net $block "scan_in\[$chain_index\]"]
  set position 0
  set wire 0
  set pin_box [[$block findBTerm "scan_in\[$chain_index\]"] getBBox]
  set previous_location [list [$pin_box xMin] [$pin_box yMin]]
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      lappend freed_nets [$scan_input getNet]
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain_index}_$position"]
      $output connect $previous
    }
    set location [$flop getLocation]
    set wire [expr {$wire + abs([lindex $location 0] - [lindex $previous_location 0]) \
      + abs([lindex $location 1] - [lindex $previous_location 1])}]
    set previous_location $location
    puts $report "$chain_index $position [string map {\\ {}} [$flop getName]]"
    incr position
  }

  # Drive scan_out through a buffer beside the last flop
  set out_net [port_net $block "scan_out\[$chain_index\]"]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set old_driver [$iterm getInst]
    if {![string match {TIE*} [[$old_driver getMaster] getName]] && ![string match {BUF*} [[$old_driver getMaster] getName]]} {
      utl::error FLW 948 "Scan stitch: scan_out\[$chain_index\] is driven by [$old_driver getName], not by a tie."
    }
    foreach pin [$old_driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend freed_nets [$pin getNet]
      }
    }
    odb::dbInst_destroy $old_driver
    incr old_drivers
  }
  set buffer [odb::dbInst_create $block [$db findMaster $output_buffer] "scan_out_buffer_$chain_index"]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  set last [lindex $chain end]
  utl::info FLW 945 [format "Scan stitch: chain %d, %d flops, %.0f um from pin to pin, ends on %s." \
    $chain_index [llength $chain] [expr {double($wire) / $dbu}] [$last getName]]
}
close $report

# Remove the scan input ties and the old scan_out drivers
set removed [expr {[remove_unloaded $freed_nets] + $old_drivers}]
utl::info FLW 946 "Scan stitch: removed $removed tie and buffer cells."

# Buffer groups of loads beside them
proc buffer_groups {block net loads group_size master name} {
  set buffers {}
  for {set start 0} {$start < [llength $loads]} {incr start $group_size} {
    set group [lrange $loads $start [expr {$start + $group_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block $master "${name}_$index"]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "${name}_net_$index"]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    lappend buffers $buffer
  }
  return $buffers
}

# Build the scan enable tree
# The loads are taken in chain order, so that each leaf buffer drives flops that lie together.
# The resize step after global placement sizes the tree and buffers the wire from the port.
set scan_enable [port_net $block scan_en]
set enable_loads {}
foreach chain $chains {
  foreach flop $chain {
    lappend enable_loads [$flop findITerm SE]
  }
}
set leaves [buffer_groups $block $scan_enable $enable_loads $leaf_fanout [$db findMaster $leaf_buffer] scan_en_leaf]
set leaf_inputs [lmap buffer $leaves {$buffer findITerm A}]
set trunks [buffer_groups $block $scan_enable $leaf_inputs $trunk_fanout [$db findMaster $trunk_buffer] scan_en_trunk]
utl::info FLW 947 "Scan stitch: scan_en drives [llength $trunks] trunk buffers and [llength $leaves] leaf buffers."
