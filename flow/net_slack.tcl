# Setup slack of every signal net

source $::env(SCRIPTS_DIR)/load.tcl

# Load the layout from any folder
foreach path [list $::env(NET_SLACK_DB) $::env(NET_SLACK_SDC) $::env(NET_SLACK_SPEF)] {
  if {![file readable $path]} {
    puts "net_slack: FAIL, cannot read $path"
    exit 1
  }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NET_SLACK_DB)
read_sdc $::env(NET_SLACK_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

# Read the layout's extraction at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(NET_SLACK_SPEF)
}

# Write the worst setup slack through each net's driver, in ps
set out [open $::env(NET_SLACK_OUT) w]
puts $out "# net driver slack_ps loads, worst setup slack at the slow corner through the driver"
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    puts $out "[$net getName] $name $slack [expr {[llength [$net getITerms]] - 1}]"
    incr count
  }
}
close $out
puts "net_slack: $count nets in $::env(NET_SLACK_OUT)"
