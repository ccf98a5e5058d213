# Port budget references

source [file join [file dirname [info script]] handoff_load.tcl]

# Read the project's constraints as sign-off does, drivers and all
read_sdc $::env(HANDOFF_SDC)

# Record each clock's reference register and mean arrival
set corner $::env(HANDOFF_CORNERS)
set record [open $::env(HANDOFF_RECORD) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "port_reference: $name has no reference register; is the clock propagated?"
  }
  set pin [get_full_name [lindex $words $at+1]]
  set mean [format %.1f [mean_clock_arrival $name]]
  puts $record [list $name $corner $pin $mean]
  puts "port_reference: $name at $corner counts from $pin, mean arrival $mean ps"
}
close $record
