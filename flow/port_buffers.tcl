# Port buffers

set block [ord::get_db_block]

# Find the cell of the port buffers already placed
set buffer_master ""
foreach inst [$block getInsts] {
  if {[string match input* [$inst getName]] && [[$inst getMaster] isBlock] == 0} {
    set buffer_master [[$inst getMaster] getName]
    break
  }
}
if {$buffer_master eq ""} {
  utl::error FLW 931 "No port buffer found to copy."
}

# Buffer every signal port that meets logic directly
# Port buffering leaves some inputs unbuffered, and sign-off wants a buffer at each port that switches.
set added 0
set clocks [list clk_core clk_reg]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || $port in $clocks} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      continue
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set name [string map {[ _ ] _} $port]
  insert_buffer -net [$net getName] -buffer_cell $buffer_master -buffer_name port_$name -net_name port_$name
  incr added
}
utl::info FLW 932 "Port buffers added: $added."

# Keep every port buffer through later repair
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 933 "Port buffers kept from repair: $kept."
