# Hand-off read-back

set corner $::env(READBACK_CORNER)
set views $::env(READBACK_DIR)
set report $::env(READBACK_REPORT)
file delete -force $report

# Refuse missing views
set block_lef $views/hyades_eq.lef
set block_lib $views/hyades_eq_$corner.lib
set block_sdc $views/hyades_eq_func.sdc
foreach path [list $block_lef $block_lib $block_sdc $::env(READBACK_TOP) $::env(READBACK_TRACKS) $::env(READBACK_RC) {*}$::env(READBACK_LEFS) {*}$::env(READBACK_LIBS)] {
  if {![file readable $path]} {
    puts "readback: FAIL, $path is missing"
    exit 2
  }
}

# Read the technology, the cells and the block's abstract
foreach lef [list {*}$::env(READBACK_LEFS) $block_lef] {
  read_lef $lef
  puts "readback: read $lef"
}

# Read the cells' timing and the block's view at this corner
foreach lib [list {*}$::env(READBACK_LIBS) $block_lib] {
  read_liberty $lib
}
puts "readback: read [llength $::env(READBACK_LIBS)] cell libraries at $corner and $block_lib"

# Link the top
read_verilog $::env(READBACK_TOP)
link_design hyades_top
puts "readback: linked hyades_top from $::env(READBACK_TOP)"

# Floor the top around the block
set db [ord::get_db]
set master [$db findMaster hyades_eq]
if {$master eq "NULL" || ![$master isBlock]} {
  puts "readback: FAIL, the abstract gives no block hyades_eq"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set margin 20.0
initialize_floorplan -site $::env(READBACK_SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 2 2 [expr {$width + 2 * $margin - 2}] [expr {$height + 2 * $margin - 2}]]
source $::env(READBACK_TRACKS)
puts [format "readback: block %.3f by %.3f um, %d pins in the abstract" $width $height [llength [$master getMTerms]]]

# Place the block as a macro
place_macro -macro_name u_equalizer -location [list $margin $margin] -orientation R0
set instance [[ord::get_db_block] findInst u_equalizer]
set box [$instance getBBox]
puts [format "readback: u_equalizer placed at (%.3f, %.3f), %s" \
  [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$instance getPlacementStatus]]
if {![$instance isPlaced]} {
  puts "readback: FAIL, the block was not placed"
  exit 1
}

# Place the top's pins and estimate its wires
place_pins -hor_layers M4 -ver_layers M5
source $::env(READBACK_RC)
estimate_parasitics -placement

# Read the block's mean clock arrival at this corner
# The hand-off constraints give it in their header, and every budget counts from it.
set arrival {}
set file [open $block_sdc r]
foreach line [split [read $file] "\n"] {
  if {[regexp {^# Mean arrival of (\S+): (.*)\.$} $line -> clock text]} {
    foreach item [split $text ,] {
      if {[regexp {([-0-9.]+) ps at (\S+)} $item -> value at] && $at eq $corner} {
        dict set arrival $clock $value
      }
    }
  }
}
close $file
foreach clock {clk_core clk_reg} {
  if {![dict exists $arrival $clock]} {
    puts "readback: FAIL, $block_sdc gives no mean arrival of $clock at $corner"
    exit 1
  }
  puts "readback: $clock mean arrival [dict get $arrival $clock] ps at $corner, from $block_sdc"
}

# Clock the top as the block's constraints do
create_clock -name clk_core -period 800 [get_ports clk_core]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk_core -group clk_reg
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets of the integration notes
# An input budget is the time outside the block after the mean arrival, an output budget the time
# outside before the next one, so the top's delays are the budget shifted by that arrival.
set groups {
  {samples      smp_rd0[0]   clk_core 375}
  {equalized    eq_sample[0] clk_core 425}
  {select       hz_head[0]   clk_core 450}
  {select_ready hz_ready     clk_core 450}
  {register_in  reg_wdata[0] clk_reg  2000}
  {register_out reg_rdata[0] clk_reg  2000}
}
foreach group $groups {
  lassign $group name port clock budget
  set mean [dict get $arrival $clock]
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay -clock $clock -max [expr {$budget + $mean}] [get_ports $port]
    set_input_delay -clock $clock -min $mean [get_ports $port]
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $mean}] [get_ports $port]
    set_output_delay -clock $clock -min [expr {-$mean}] [get_ports $port]
  }
}

# Time one path of each port group
set failed 0
foreach group $groups {
  lassign $group name port clock budget
  set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths $side [get_ports $port] -path_delay $delay]
    if {[llength $paths] == 0} {
      puts "readback: $name $port at $corner: FAIL, no $delay path"
      incr failed
      lappend slacks none
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend slacks [format %.1f $slack]
    if {$slack < 0} {
      incr failed
    }
    report_checks $side [get_ports $port] -path_delay $delay -digits 1 >> $report
  }
  set verdict [expr {"none" in $slacks || [lindex $slacks 0] < 0 || [lindex $slacks 1] < 0 ? "FAIL" : "PASS"}]
  puts [format "readback: %-12s %-12s %s budget %4d ps, setup slack %s ps, hold slack %s ps: %s" \
    $name $port $corner $budget {*}$slacks $verdict]
}

# Name what this session leaves to the others
puts "readback: read here: the abstract, the Liberty view at $corner and the clock arrivals of $block_sdc;\
  the netlist, SPEF and full constraint files are left to the netlist sessions and the GDS to handoff-lef-check"
if {$failed} {
  puts "readback: FAIL at $corner, $failed misses"
  exit 1
}
puts "readback: PASS at $corner"
