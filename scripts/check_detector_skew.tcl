# Detector clock skew

set worst ""
set limit ""
set pairs 0

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Read the time column of the first report line at a pin
proc pin_time {text pin} {
  foreach line [split $text "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> time name] && $name eq $pin} {
      return $time
    }
  }
  error "no line for $pin in the path report"
}

# Read one column of the first report line with a description
proc described_time {text column description} {
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*?)\s*$} $line -> delay time found]
        && [string match $description $found]} {
      return [set $column]
    }
  }
  error "no line '$description' in the path report"
}

proc run_checks {} {
  global worst limit pairs

  # Read the inputs
  foreach name {CHECK_DEF CHECK_LEFS CHECK_SLOW_LIBS CHECK_SDC} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "$name is not set"
    }
  }
  set paths [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_SLOW_LIBS) $::env(CHECK_SDC)]
  set spef ""
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef $::env(CHECK_SPEF)
    lappend paths $spef
  }
  foreach path $paths {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  set pattern "u_viterbi.*"
  if {[info exists ::env(DETECTOR_PATTERN)] && $::env(DETECTOR_PATTERN) ne ""} {
    set pattern $::env(DETECTOR_PATTERN)
  }
  set limit 20
  if {[info exists ::env(DETECTOR_SKEW_LIMIT)] && $::env(DETECTOR_SKEW_LIMIT) ne ""} {
    set limit $::env(DETECTOR_SKEW_LIMIT)
  }
  if {![string is double -strict $limit]} {
    error "DETECTOR_SKEW_LIMIT is no number: $limit"
  }

  # Load the layout at the slow corner
  puts "check_detector_skew: reading $::env(CHECK_DEF)"
  define_corners slow
  foreach lib $::env(CHECK_SLOW_LIBS) {
    read_liberty -corner slow $lib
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
  if {$spef ne ""} {
    puts "check_detector_skew: parasitics from $spef"
    read_spef -corner slow $spef
  } else {
    puts "check_detector_skew: parasitics estimated from the placement"
    foreach script $::env(CHECK_RC) {
      source $script
    }
    estimate_parasitics -placement
  }

  # Find the detector registers and their clock edge
  set clock_pins {}
  set edges {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock [all_clocks] -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      set name [get_full_name $cell]
      if {![string match $pattern $name] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
        continue
      }
      dict set clock_pins $name $pin
      dict set edges $name $edge
    }
  }
  if {[dict size $clock_pins] == 0} {
    error "no clocked register matches $pattern"
  }
  set data_pins {}
  foreach pin [all_registers -data_pins -edge_triggered] {
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $clock_pins $name]} {
      dict lappend data_pins $name $pin
    }
  }
  set pin_count [tcl::mathop::+ {*}[lmap pins [dict values $data_pins] {llength $pins}]]
  puts "check_detector_skew: [dict size $clock_pins] registers match $pattern, $pin_count data pins"

  # Pair each capture register with the detector clock pins in the fan-in of its data pins
  set registers {}
  dict for {name pin} $clock_pins {
    dict set registers [get_full_name $pin] $name
  }
  set found {}
  dict for {capture pins} $data_pins {
    set launches {}
    foreach pin [get_fanin -to $pins -startpoints_only] {
      set pin_name [get_full_name $pin]
      if {[dict exists $registers $pin_name]} {
        dict set launches [dict get $registers $pin_name] 1
      }
    }
    foreach launch [dict keys $launches] {
      lappend found [list $launch $capture]
    }
  }
  if {[llength $found] == 0} {
    error "no register of $pattern feeds another"
  }
  puts "check_detector_skew: timing [llength $found] launch and capture pairs"

  # Time one setup path per pair
  # The skew of a pair does not depend on which of its data paths is taken, so the worst path of each
  # pair is enough. The launch arrival comes from the clock pin's own path, because a path end gives the
  # launch latency only as an ideal source latency.
  set start [clock milliseconds]
  set launch_times {}
  set timed 0
  set untimed 0
  set spread_low ""
  set spread_high ""
  set tightest ""
  set over 0
  foreach pair $found {
    lassign $pair launch capture
    set launch_pin [dict get $clock_pins $launch]
    set ends [find_timing_paths -path_delay max -from $launch_pin -to [dict get $data_pins $capture] \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
      incr untimed
      continue
    }
    set end [lindex $ends 0]
    if {![dict exists $launch_times $launch]} {
      set vertex [lindex [$launch_pin vertices] 0]
      set launch_path [sta::vertex_worst_arrival_path_rf $vertex [dict get $edges $launch] max]
      if {$launch_path eq "NULL"} {
        error "no clock arrival at [get_full_name $launch_pin]"
      }
      dict set launch_times $launch [ps [$launch_path arrival]]
    }
    set launch_time [dict get $launch_times $launch]
    set capture_time [ps [$end target_clk_delay]]
    set crpr [ps [$end check_crpr]]
    set skew [expr {$launch_time - $capture_time - $crpr}]
    incr timed

    # Compare with the timer's own skew of the path, which adds the setup uncertainty
    set offset [expr {[ps [$end clk_skew]] - $skew}]
    if {$spread_low eq "" || $offset < $spread_low} {
      set spread_low $offset
    }
    if {$spread_high eq "" || $offset > $spread_high} {
      set spread_high $offset
    }
    set slack [ps [$end slack]]
    if {$worst eq "" || $skew > [lindex $worst 0]} {
      set worst [list $skew $launch $capture $launch_time $capture_time $crpr $slack]
    }
    if {$tightest eq "" || $slack < [lindex $tightest 0]} {
      set tightest [list $slack $launch $capture $skew]
    }
    if {$skew > $limit} {
      incr over
    }
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "check_detector_skew: %d pairs timed, %d without a constrained setup path, in %.1f s" \
    $timed $untimed $seconds]
  puts "check_detector_skew: every register of the fan-in of each data pin is paired, so each path between\
    two detector registers belongs to a timed pair"
  if {$timed == 0} {
    error "no pair has a constrained setup path"
  }
  if {$spread_high - $spread_low > 0.01} {
    error [format "the timer's path skew differs from launch - capture - CRPR by %.3f to %.3f ps" $spread_low $spread_high]
  }
  puts [format "check_detector_skew: the timer's own skew of every pair is launch - capture - CRPR + %.3f ps (setup uncertainty)" \
    [expr {round($spread_low * 1000) / 1000.0}]]

  # Check the worst pair against its full report
  lassign $worst skew launch capture launch_time capture_time crpr slack
  set launch_pin [dict get $clock_pins $launch]
  set capture_pin [get_full_name [dict get $clock_pins $capture]]
  with_output_to_variable text [list report_checks -path_delay max -from $launch_pin \
    -to [dict get $data_pins $capture] -format full_clock_expanded -digits 3]
  puts "check_detector_skew: worst pair, launch $launch, capture $capture"
  foreach line [split [string trimright $text] "\n"] {
    puts "  $line"
  }
  set reported_launch [pin_time $text [get_full_name $launch_pin]]
  set capture_part [string range $text [string first "data arrival time" $text] end]
  set reported_capture [expr {[pin_time $capture_part $capture_pin] \
    - [described_time $capture_part time "clock * edge)"]}]
  set reported_crpr [described_time $capture_part delay "clock reconvergence pessimism"]
  foreach {label figure reported} [list launch $launch_time $reported_launch capture $capture_time $reported_capture \
    CRPR $crpr $reported_crpr] {
    puts [format "  %-8s path objects %9.3f ps, report %9.3f ps" $label $figure $reported]
    if {abs($figure - $reported) > 0.01} {
      error "the $label figure of the worst pair differs from its report"
    }
  }
  puts [format "  worst pair: launch %.3f - capture %.3f - CRPR %.3f = %.3f ps, slack %.3f ps" \
    $launch_time $capture_time $crpr $skew $slack]
  lassign $tightest slack launch capture skew
  puts [format "  least slack: %s to %s, slack %.3f ps, skew %.3f ps" $launch $capture $slack $skew]
  puts [format "  pairs over %s ps: %d" $limit $over]
  set pairs $timed
}

if {[catch run_checks message]} {
  puts "check_detector_skew: FAIL, cannot measure: $message"
  exit 2
}
lassign $worst skew launch capture
set summary [format "worst adverse skew %.1f ps (%s to %s), limit %s ps, over all %d register pairs" \
  $skew $launch $capture $limit $pairs]
if {$skew > $limit} {
  puts "check_detector_skew: FAIL, $summary"
  exit 1
}
puts "check_detector_skew: PASS, $summary"
exit 0
