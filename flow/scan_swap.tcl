# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 911 "Port scan_en not found."
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# Make the scan input tie
# One tie drives every scan input until the chains are stitched; repair_tie_fanout below splits it.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
set tie_net [odb::dbNet_create $block scan_in_tie]
set tie_inst [odb::dbInst_create $block $tie_master scan_in_tie_low]
[$tie_inst findITerm $tie_pin] connect $tie_net

# Collect the flops
# A DFFHQN or DFFLQN flop has a scan twin of the same drive and threshold (SDFH or SDFL).
set flops {}
set orphans {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
    if {$twin eq "NULL"} {
      lappend orphans "[$inst getName] ($master_name)"
    } else {
      lappend flops [list $inst $twin]
    }
  } elseif {[string match DFF* $master_name]} {
    lappend orphans "[$inst getName] ($master_name)"
  }
}

# Swap each flop for its scan twin
set swapped 0
foreach entry $flops {
  lassign $entry inst twin
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

# Split the tie
set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/$tie_pin

# Report the swap
utl::info FLW 912 "Scan swap: $swapped flops replaced by scan flops."
if {[llength $orphans] > 0} {
  utl::warn FLW 913 "Scan swap: [llength $orphans] flops have no scan twin, such as [lindex $orphans 0]."
}
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/2_scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "without_twin [llength $orphans]"
foreach orphan $orphans {
  puts $report "  $orphan"
}
close $report

# Free scan_mode in the stage constraints
# The router's timer gives a net that case analysis holds constant no transition at its driver, so the
# scan_mode tree's loads read the wire's own ramp alone: 100 ps at rebuffer4902/A, where sign-off, which
# times constant nets, read 322 ps. A false path takes its place, so that every later stage and its repairs
# time the tree's transition and load while no path from the static test pin is timed.
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]
