# Clock tree figures

set misses 0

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

# Read the clock arrival at a register pin
# The time is midway between the early and the late arrival of the rising edge, from the clock's own edge.
proc arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Average a list
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc run_checks {} {
  global misses

  # Read the inputs
  foreach name {CHECK_DEF CHECK_LEFS CHECK_SLOW_LIBS CHECK_FAST_LIBS CHECK_SDC CHECK_CONFIG CHECK_CLOCKS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "$name is not set"
    }
  }
  set paths [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_SLOW_LIBS) $::env(CHECK_FAST_LIBS) \
    $::env(CHECK_SDC) $::env(CHECK_CONFIG)]
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    lappend paths $::env(CHECK_SPEF)
  }
  foreach path $paths {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  set skew_limit [setting $::env(CHECK_CONFIG) CLOCK_MAX_SKEW]
  if {![string is double -strict $skew_limit]} {
    error "no CLOCK_MAX_SKEW in $::env(CHECK_CONFIG)"
  }

  # Load the layout at both corners
  puts "check_clock: reading $::env(CHECK_DEF)"
  define_corners slow fast
  foreach lib $::env(CHECK_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(CHECK_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  if {[ord::get_db_block] eq "NULL"} {
    error "no design in $::env(CHECK_DEF)"
  }
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)

  # Annotate the wires
  # A routed layout is read with its SPEF, and a placed one is estimated from its placement.
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    puts "check_clock: parasitics from $::env(CHECK_SPEF)"
    read_spef -corner slow $::env(CHECK_SPEF)
    read_spef -corner fast $::env(CHECK_SPEF)
  } else {
    puts "check_clock: parasitics estimated from the placement"
    foreach script $::env(CHECK_RC) {
      source $script
    }
    estimate_parasitics -placement
  }

  # Find the registers on port paths
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  set port_registers {}
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  foreach cell $cells {
    dict set port_registers [get_full_name $cell] 1
  }

  # Write every register's arrival if asked, for a comparison of two layouts
  set arrivals ""
  if {[info exists ::env(CHECK_ARRIVALS)] && $::env(CHECK_ARRIVALS) ne ""} {
    set arrivals [open $::env(CHECK_ARRIVALS) w]
  }

  # Measure each clock at each corner
  puts [format "  %-9s %-6s %9s %27s %9s %9s %14s" clock corner registers \
    "insertion min/mean/max ps" "skew ps" "on ports" "from mean ps"]
  foreach clock $::env(CHECK_CLOCKS) {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      error "clock $clock is not in $::env(CHECK_SDC)"
    }
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      if {![get_property $cell is_macro] && ![get_property $cell is_memory] && ![get_property $cell is_clock_gate]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      error "clock $clock reaches no register"
    }
    foreach corner {slow fast} {
      set times {}
      set port_times {}
      foreach pin $pins {
        set time [arrival $pin $corner $clock]
        if {$time eq ""} {
          error "no arrival of $clock at [get_full_name $pin] at the $corner corner"
        }
        lappend times $time
        if {$arrivals ne ""} {
          puts $arrivals "$clock $corner [get_full_name $pin] $time"
        }
        if {[dict exists $port_registers [get_full_name [get_property $pin instance]]]} {
          lappend port_times $time
        }
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      if {$high <= 0.0} {
        error "clock $clock has no tree: every register is clocked at 0 ps"
      }
      set average [mean $times]
      set skew [expr {$high - $low}]
      set spread "none"
      if {[llength $port_times] > 0} {
        set spread [format "%+.1f %+.1f" [expr {[tcl::mathfunc::min {*}$port_times] - $average}] \
          [expr {[tcl::mathfunc::max {*}$port_times] - $average}]]
      }
      set verdict ok
      if {$skew > $skew_limit} {
        set verdict MISS
        incr misses
      }
      puts [format "  %-9s %-6s %9d %27s %6.1f %-4s %7d %14s" $clock $corner [llength $pins] \
        [format "%.1f / %.1f / %.1f" $low $average $high] $skew $verdict [llength $port_times] $spread]
    }
  }
  puts "check_clock: skew limit $skew_limit ps (CLOCK_MAX_SKEW in $::env(CHECK_CONFIG))"
  if {$arrivals ne ""} {
    close $arrivals
    puts "check_clock: arrivals in $::env(CHECK_ARRIVALS)"
  }
}

if {[catch run_checks message]} {
  puts "check_clock: FAIL, cannot measure: $message"
  exit 2
}
if {$misses > 0} {
  puts "check_clock: FAIL, $misses misses"
  exit 1
}
puts "check_clock: PASS"
exit 0
