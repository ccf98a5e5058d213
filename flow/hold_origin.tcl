# Hold buffer origin

set results $::env(HOLD_ORIGIN_RESULTS)
set data $::env(HOLD_ORIGIN_DATA)
set stage $::env(HOLD_ORIGIN_STAGE)
set margin $::env(HOLD_ORIGIN_MARGIN)
set corners {slow fast}
file mkdir $data

# Stage databases, constraints and wires
# The routed database before the ECO is read with the extraction that the ECO took before it settled the
# clock heads, so that the settle's own moves show between it and the final database.
set stages {
  cts {4_cts.odb 4_cts.sdc placement}
  grt {5_1_grt.odb 5_1_grt.sdc global_routing}
  routed {5_3_fillcell.odb 5_1_grt.sdc 5_4_eco_before.spef}
  final {6_final.odb 6_final.sdc 6_final.spef}
}

proc progress {line} {
  puts "hold_origin: $line"
}

# Check every stage's files first
foreach name [dict keys $stages] {
  lassign [dict get $stages $name] database constraints wires
  foreach file [list $database $constraints [expr {[string match *.spef $wires] ? $wires : ""}]] {
    if {$file ne "" && ![file exists $results/$file]} {
      puts "hold_origin: FAIL, stage $name needs $results/$file, which is missing"
      exit 1
    }
  }
}

# Write a table of tab-separated rows
proc write_table {file rows} {
  set channel [open $file w]
  foreach row $rows {
    puts $channel [join $row "\t"]
  }
  close $channel
}

proc read_table {file} {
  if {![file exists $file]} {
    puts "hold_origin: FAIL, no table $file; run the stages first"
    exit 1
  }
  set channel [open $file]
  set rows [lmap line [split [string trimright [read $channel] "\n"] "\n"] {split $line "\t"}]
  close $channel
  return $rows
}

if {$stage ne "report"} {
  if {![dict exists $stages $stage]} {
    puts "hold_origin: FAIL, unknown stage $stage"
    exit 1
  }
  lassign [dict get $stages $stage] database constraints wires
  set began [clock seconds]

  # Load the stage at both corners
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $results/$database
  read_sdc $results/$constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_mode]
  set_false_path -from [get_ports scan_mode]
  if {[string match *.spef $wires]} {
    foreach corner $corners {
      read_spef -corner $corner $results/$wires
    }
  } elseif {$wires eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  progress "$stage: $database loaded with $wires in [expr {[clock seconds] - $began}] s"

  set block [ord::get_db_block]
  set ::dbu [$block getDefUnits]
  set ::clock_estimate {}
  source $::env(REPO_DIR)/flow/clock_heads.tcl

  # Read a clock pin's rising arrival at a corner, midway between early and late
  proc arrival_at {name corner} {
    global arrivals
    if {![info exists arrivals($name,$corner)]} {
      set arrivals($name,$corner) ""
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $name]]
      if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        set arrivals($name,$corner) [format %.2f [expr {($early + $late) / 2.0}]]
      }
    }
    return $arrivals($name,$corner)
  }

  # Map every clock pin to its head
  # A register under a pad of its own, as the balance pads the registers beside the macro gates, counts
  # as a pad head of its own net.
  set heads [find_heads]
  set head_rows {}
  foreach head $heads {
    lassign $head kind pin output
    set name [pin_name $pin]
    set pads 0
    set net [$pin getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match clkpad* [[$driver getInst] getName]]} {
        break
      }
      incr pads
      set net [[[$driver getInst] findITerm A] getNet]
    }
    lappend head_rows [list $name $kind $pads [arrival_at $name slow] [arrival_at $name fast]]
    set nets [list [list $output $name $kind]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets entry]
      lassign $entry net owner owner_kind
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set inst [$load getInst]
        switch [clock_kind [$inst getMaster]] {
          repeater {
            set next [$inst getFirstOutput]
            if {$next eq "NULL" || [$next getNet] eq "NULL"} {
              continue
            }
            if {[string match clkpad* [$inst getName]]} {
              lappend nets [list [$next getNet] [[$next getNet] getName] pad]
            } else {
              lappend nets [list [$next getNet] $owner $owner_kind]
            }
          }
          gate {
            set ::head_of([pin_name $load]) [list $owner $owner_kind]
            if {[macro_gate $inst]} {
              lappend nets [list [[$inst findITerm GCLK] getNet] $owner $owner_kind]
            }
          }
          register -
          macro {
            set ::head_of([pin_name $load]) [list $owner $owner_kind]
          }
        }
      }
    }
  }
  write_table $data/heads_$stage.tsv $head_rows
  progress "$stage: [llength $heads] heads, [array size ::head_of] clock pins below them"

  # Find the clock pin of a path's start or end
  proc clock_pin_of {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      return ""
    }
    set cell [get_full_name [get_property $pin instance]]
    foreach name {CLK clk} {
      set clock [get_pins -quiet $cell/$name]
      if {$clock ne ""} {
        return [get_full_name $clock]
      }
    }
    return ""
  }

  proc head_text {clock} {
    if {$clock eq ""} {
      return "port port"
    }
    if {[info exists ::head_of($clock)]} {
      return $::head_of($clock)
    }
    return "none none"
  }

  # Sort an end by the pin it times
  proc end_kind {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      return port
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL"} {
      return other
    }
    set port [lindex [split $name /] end]
    switch [clock_kind [$inst getMaster]] {
      macro {
        return macro
      }
      gate {
        return gate_enable
      }
      register {
        if {$port eq "SI"} {
          return shift
        } elseif {$port eq "D"} {
          return data
        }
      }
    }
    return other
  }

  # Time every hold end at both corners
  # One path per end and corner, the worst, gives the launch register, the slack and the clock arrivals.
  set ends [dict create]
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      dict set ends $end $corner [list [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    }
  }
  set rows {}
  dict for {end byCorner} $ends {
    set row [list $end]
    set capture [clock_pin_of $end]
    foreach corner $corners {
      if {[dict exists $byCorner $corner]} {
        lassign [dict get $byCorner $corner] start slack
      } else {
        set start ""
        set slack ""
      }
      set launch [clock_pin_of $start]
      set skew ""
      if {$launch ne "" && $capture ne ""} {
        set late [arrival_at $capture $corner]
        set early [arrival_at $launch $corner]
        if {$late ne "" && $early ne ""} {
          set skew [format %.2f [expr {$late - $early}]]
        }
      }
      lappend row $start [expr {$slack eq "" ? "" : [format %.2f $slack]}] $skew
    }
    set fast_start [lindex $row 4]
    set launch [clock_pin_of $fast_start]
    lappend row {*}[head_text $launch] {*}[head_text $capture] [end_kind $end]
    lappend rows $row
  }
  write_table $data/ends_$stage.tsv $rows
  progress "$stage: [llength $rows] hold ends timed in [expr {[clock seconds] - $began}] s"

  # List the hold buffers
  set holds {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend holds [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  write_table $data/holds_$stage.tsv $holds
  progress "$stage: [llength $holds] hold buffers"

  # Find the end that each final hold buffer serves, by the worst hold path through it at each corner
  # A buffer's delay is read from its input to its output on that path, so the slack without it, or
  # without the whole chain, is the path's slack less that delay.
  if {$stage eq "final"} {
    set rows {}
    foreach entry $holds {
      lassign $entry name master
      set inst [$block findInst $name]
      set output [get_pins $name/[[[$inst getFirstOutput] getMTerm] getName]]
      set row [list $name $master [format %.2f [get_property $output slack_max]]]
      foreach corner $corners {
        set path [lindex [find_timing_paths -path_delay min -corner $corner -through $output] 0]
        if {$path eq ""} {
          lappend row "" "" "" ""
          continue
        }
        set own ""
        set chain 0.0
        set previous ""
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          set arrival [get_property $point arrival]
          if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set cell [get_full_name [get_property $pin instance]]
            if {[string match hold* $cell]} {
              set chain [expr {$chain + $arrival - $previous}]
              if {$cell eq $name} {
                set own [expr {$arrival - $previous}]
              }
            }
          }
          set previous $arrival
        }
        lappend row [get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]] \
          [format %.2f $own] [format %.2f $chain]
      }
      lappend rows $row
    }
    write_table $data/buffers_final.tsv $rows
    progress "$stage: [llength $rows] hold buffers traced in [expr {[clock seconds] - $began}] s"
  }
  exit 0
}

# Read the tables of every stage
set began [clock seconds]
foreach name {cts grt routed final} {
  foreach row [read_table $data/ends_$name.tsv] {
    set ends($name,[lindex $row 0]) $row
  }
  foreach row [read_table $data/heads_$name.tsv] {
    set heads($name,[lindex $row 0]) $row
  }
}
foreach name {cts grt} {
  set inserted($name) [lmap row [read_table $data/holds_$name.tsv] {lindex $row 0}]
}
set buffers [read_table $data/buffers_final.tsv]

# Split the buffers of global route at the widest gap in their numbers
# The stock repair and the repair after the trim number their buffers from one counter, and the trim's
# pads take numbers between them.
set numbers {}
foreach name $inserted(grt) {
  if {$name ni $inserted(cts)} {
    lappend numbers [string range $name 4 end]
  }
}
set numbers [lsort -integer $numbers]
set split [lindex $numbers end]
set widest 0
for {set index 1} {$index < [llength $numbers]} {incr index} {
  set gap [expr {[lindex $numbers $index] - [lindex $numbers [expr {$index - 1}]]}]
  if {$gap > $widest} {
    set widest $gap
    set split [lindex $numbers $index]
  }
}
proc insertion {name} {
  if {$name in $::inserted(cts)} {
    return cts
  } elseif {$name in $::inserted(grt)} {
    return [expr {[string range $name 4 end] < $::split ? "grt" : "trim"}]
  }
  return eco
}

proc mean {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {[llength $values] == 0} {
    return "-"
  }
  return [format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

# Gather each buffer's stage and end
set served [dict create]
foreach row $buffers {
  lassign $row name master setup slow_end slow_slack slow_own slow_chain fast_end fast_slack fast_own fast_chain
  set when [insertion $name]
  set end [expr {$fast_end ne "" ? $fast_end : $slow_end}]
  dict lappend served $end $when
  set stage_of($name) $when
  set end_of($name) $end
}
set stage_names {cts grt trim eco}
set lines {}
lappend lines "Hold buffers of the final layout by the stage that inserted them"
lappend lines ""

# Count buffers and ends by stage and kind of end
lappend lines [format "%-6s %8s %6s  %s" stage buffers ends "ends by kind (buffers)"]
foreach when $stage_names {
  set count 0
  set kinds [dict create]
  set kind_buffers [dict create]
  set stage_ends [dict create]
  foreach row $buffers {
    set name [lindex $row 0]
    if {$stage_of($name) ne $when} {
      continue
    }
    incr count
    set end $end_of($name)
    set kind [expr {[info exists ends(final,$end)] ? [lindex $ends(final,$end) 11] : "other"}]
    dict incr kind_buffers $kind
    if {![dict exists $stage_ends $end]} {
      dict set stage_ends $end 1
      dict incr kinds $kind
    }
  }
  set text {}
  foreach kind {shift data macro gate_enable other port} {
    if {[dict exists $kinds $kind]} {
      lappend text "$kind [dict get $kinds $kind] ([dict get $kind_buffers $kind])"
    }
  }
  set stage_end_list($when) [dict keys $stage_ends]
  lappend lines [format "%-6s %8d %6d  %s" $when $count [dict size $stage_ends] [join $text ", "]]
}
lappend lines ""

# Count ends by the heads of launch and capture
lappend lines "Ends by launch and capture head, at the final layout"
lappend lines [format "%-6s  %s" stage "launch > capture: ends"]
foreach when $stage_names {
  set pairs [dict create]
  foreach end $stage_end_list($when) {
    if {![info exists ends(final,$end)]} {
      dict incr pairs "unknown"
      continue
    }
    lassign [lrange $ends(final,$end) 7 10] launch launch_kind capture capture_kind
    set same [expr {$launch eq $capture ? "same" : "other"}]
    dict incr pairs "$launch_kind > $capture_kind $same"
  }
  set text [lmap pair [lsort [dict keys $pairs]] {format "%s: %d" $pair [dict get $pairs $pair]}]
  lappend lines [format "%-6s  %s" $when [join $text ", "]]
}
lappend lines ""

# Compare the corners, now and with each end's hold chain bypassed
lappend lines "Hold slack of the served ends in ps, now and less the chain's delay on the worst path"
lappend lines [format "%-6s %6s %9s %9s %11s %11s %11s" stage ends "now SS" "now FF" "bypass SS" "bypass FF" "FF binds"]
foreach when $stage_names {
  set now_slow {}
  set now_fast {}
  set bypass_slow {}
  set bypass_fast {}
  set fast_binds 0
  set seen [dict create]
  foreach row $buffers {
    lassign $row name master setup slow_end slow_slack slow_own slow_chain fast_end fast_slack fast_own fast_chain
    if {$stage_of($name) ne $when || [dict exists $seen $end_of($name)] || $slow_slack eq "" || $fast_slack eq ""} {
      continue
    }
    dict set seen $end_of($name) 1
    lappend now_slow $slow_slack
    lappend now_fast $fast_slack
    lappend bypass_slow [expr {$slow_slack - $slow_chain}]
    lappend bypass_fast [expr {$fast_slack - $fast_chain}]
    if {$fast_slack - $fast_chain < $slow_slack - $slow_chain} {
      incr fast_binds
    }
  }
  lappend lines [format "%-6s %6d %9s %9s %11s %11s %11d" $when [dict size $seen] [mean $now_slow] [mean $now_fast] \
    [mean $bypass_slow] [mean $bypass_fast] $fast_binds]
}
lappend lines ""

# Compare clock skew at the ends with every register-to-register end
# Skew is the capture clock's arrival less the launch clock's, midway between early and late, so that a
# positive skew shortens hold.
lappend lines "Capture less launch clock arrival in ps, mean over ends, at SS and FF on each stage's wires"
lappend lines [format "%-20s %6s %11s %11s %11s %11s %11s %11s %11s %11s" ends count "cts SS" "cts FF" "grt SS" "grt FF" \
  "routed SS" "routed FF" "final SS" "final FF"]
proc skew_line {label list} {
  set values {}
  foreach name {cts grt routed final} {
    set slow {}
    set fast {}
    foreach end $list {
      if {[info exists ::ends($name,$end)]} {
        lappend slow [lindex $::ends($name,$end) 3]
        lappend fast [lindex $::ends($name,$end) 6]
      }
    }
    lappend values [mean $slow] [mean $fast]
  }
  return [format "%-20s %6d %11s %11s %11s %11s %11s %11s %11s %11s" $label [llength $list] {*}$values]
}
set registers {}
foreach key [array names ends final,*] {
  set row $ends($key)
  if {[lindex $row 8] ni {port none} && [lindex $row 10] ni {port none} && [lindex $row 6] ne ""} {
    lappend registers [lindex $row 0]
  }
}
lappend lines [skew_line "all register ends" $registers]
foreach when $stage_names {
  lappend lines [skew_line "$when ends" $stage_end_list($when)]
  foreach kind {shift data macro gate_enable} {
    set list [lmap end $stage_end_list($when) {
      if {[info exists ends(final,$end)] && [lindex $ends(final,$end) 11] eq $kind} { set end } else { continue }
    }]
    if {[llength $list] > 0} {
      lappend lines [skew_line "  $kind" $list]
    }
  }
}
lappend lines ""

# Follow the hold slack of the served ends at FF through the stages
# Each stage's slack includes the buffers in place there, so the drop from one stage to the next, less the
# buffers added between them, is what the move of the clock and the wires took.
lappend lines "Hold slack at FF in ps of the served ends, mean by stage database, and the FF skew added"
lappend lines [format "%-20s %6s %8s %8s %8s %8s %12s %12s %12s" ends count cts grt routed final \
  "skew cts>grt" "grt>routed" "routed>final"]
proc slack_line {label list} {
  set values {}
  set skews {}
  foreach name {cts grt routed final} {
    lappend values [mean [lmap end $list {
      if {[info exists ::ends($name,$end)]} { lindex $::ends($name,$end) 5 } else { continue }
    }]]
  }
  foreach {from to} {cts grt grt routed routed final} {
    set moves {}
    foreach end $list {
      if {[info exists ::ends($from,$end)] && [info exists ::ends($to,$end)]} {
        set before [lindex $::ends($from,$end) 6]
        set after [lindex $::ends($to,$end) 6]
        if {$before ne "" && $after ne ""} {
          lappend moves [expr {$after - $before}]
        }
      }
    }
    lappend skews [mean $moves]
  }
  return [format "%-20s %6d %8s %8s %8s %8s %12s %12s %12s" $label [llength $list] {*}$values {*}$skews]
}
foreach when $stage_names {
  foreach kind {shift data macro gate_enable} {
    set list [lmap end $stage_end_list($when) {
      if {[info exists ends(final,$end)] && [lindex $ends(final,$end) 11] eq $kind} { set end } else { continue }
    }]
    if {[llength $list] > 0} {
      lappend lines [slack_line "$when $kind" $list]
    }
  }
}
lappend lines ""

# Name the head pairs that hold most of each stage's ends
lappend lines "Most frequent launch and capture heads of each stage's ends, with their FF skew at that stage"
foreach when $stage_names {
  set pairs [dict create]
  set database [dict get {cts cts grt grt trim grt eco final} $when]
  foreach end $stage_end_list($when) {
    if {![info exists ends($database,$end)]} {
      continue
    }
    set row $ends($database,$end)
    dict lappend pairs "[lindex $row 7] > [lindex $row 9]" [lindex $row 6]
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap pair [dict keys $pairs] {list $pair [llength [dict get $pairs $pair]]}]]
  foreach entry [lrange $ranked 0 4] {
    lassign $entry pair count
    lappend lines [format "  %-5s %4d ends, skew FF %6s  %s" $when $count [mean [dict get $pairs $pair]] $pair]
  }
}
lappend lines ""

# Show the heads whose pads or arrival moved between stages
lappend lines "Heads that moved: pads and arrival at SS and FF in ps by stage"
lappend lines [format "%-52s %-5s %-11s %-23s %-23s %-23s %-23s" head kind pads cts grt routed final]
foreach key [lsort [array names heads final,*]] {
  set name [lindex $heads($key) 0]
  set cells {}
  set pads {}
  foreach stage {cts grt routed final} {
    if {[info exists heads($stage,$name)]} {
      lassign $heads($stage,$name) - kind count slow fast
      lappend pads $count
      lappend cells [format "%6.1f %6.1f" $slow $fast]
    } else {
      lappend pads -
      lappend cells "-"
    }
  }
  if {[llength [lsort -unique $pads]] > 1} {
    set kind [lindex $heads($key) 1]
    lappend lines [format "%-52s %-5s %-11s %-23s %-23s %-23s %-23s" $name $kind [join $pads /] {*}$cells]
  }
}
lappend lines ""

# Find the chains grown in more than one stage
set twice [dict create]
dict for {end whens} $served {
  set whens [lsort -unique $whens]
  if {[llength $whens] > 1} {
    dict incr twice [join $whens +]
  }
}
lappend lines "Ends whose chains grew in more than one stage"
dict for {whens count} $twice {
  lappend lines [format "  %-20s %d" $whens $count]
}
lappend lines ""

# Count the buffers that the ends no longer need
# A buffer is needless where its end keeps more than the margin at both corners without that buffer's
# own delay. Setup slack through it is the worst over the corners.
lappend lines "Needless hold buffers: end slack less own delay above $margin ps at SS and FF"
lappend lines [format "%-6s %8s %9s %14s %14s" stage buffers needless "setup mean" "setup worst"]
foreach when $stage_names {
  set count 0
  set needless 0
  set setups {}
  foreach row $buffers {
    lassign $row name master setup slow_end slow_slack slow_own slow_chain fast_end fast_slack fast_own fast_chain
    if {$stage_of($name) ne $when} {
      continue
    }
    incr count
    if {$slow_slack ne "" && $fast_slack ne "" && $slow_own ne "" && $fast_own ne ""
        && $slow_slack - $slow_own > $margin && $fast_slack - $fast_own > $margin} {
      incr needless
      lappend setups $setup
    }
  }
  set worst [expr {[llength $setups] > 0 ? [format %.1f [tcl::mathfunc::min {*}$setups]] : "-"}]
  lappend lines [format "%-6s %8d %9d %14s %14s" $when $count $needless [mean $setups] $worst]
}

set report [open $::env(HOLD_ORIGIN_REPORT) w]
puts $report [join $lines "\n"]
close $report
foreach line $lines {
  puts "hold_origin: $line"
}
progress "report written in [expr {[clock seconds] - $began}] s"
