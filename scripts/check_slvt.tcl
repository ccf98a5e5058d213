#!/usr/bin/env tclsh
# SLVT share check

set limit 28.0
set inputs {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {$word eq "-limit"} {
        incr index
        set limit [lindex $argv $index]
    } else {
        lappend inputs $word
    }
}
if {![string is double -strict $limit] || [llength $inputs] != 1} {
    puts stderr "usage: check_slvt.tcl \[-limit PERCENT\] NETLIST.v|LAYOUT.def"
    exit 2
}
set input [lindex $inputs 0]

# Stop on an input that can't be counted
proc unreadable {message} {
    puts "check_slvt: FAIL, $message"
    exit 2
}

# Read the file
if {![file readable $input]} {
    unreadable "cannot read $input"
}
set channel [open $input rb]
set text [read $channel]
close $channel
if {[string match *.gz $input]} {
    set text [zlib gunzip $text]
}

# Collect the masters
set masters {}
if {[string match *.def* $input]} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} {
        unreadable "no COMPONENTS section in $input"
    }
    foreach {match master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text $start $end]] {
        lappend masters $master
    }
} else {
    set modules [regexp -all -line {^\s*module\s} $text]
    if {$modules != 1} {
        unreadable "$input holds $modules modules, not one flat module"
    }
    foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
        if {$master ni {module input output inout wire reg assign}} {
            lappend masters $master
        }
    }
}

# Count standard cells by threshold
# Taps, fillers and decaps have no logic and the final netlist leaves them out, so they count in neither.
array set counts {LVT 0 RVT 0 SLVT 0}
set others 0
set physical 0
foreach master $masters {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        incr counts(${flavour}VT)
    } else {
        incr others
    }
}
set cells [expr {$counts(LVT) + $counts(RVT) + $counts(SLVT)}]
if {$cells == 0} {
    unreadable "no standard cells found in $input"
}

# Report the share
set share [expr {100.0 * $counts(SLVT) / $cells}]
puts "check_slvt: $input"
foreach flavour {LVT RVT SLVT} {
    puts [format "  %-5s %7d  %5.1f%%" $flavour $counts($flavour) [expr {100.0 * $counts($flavour) / $cells}]]
}
puts [format "  cells %7d, besides %d taps and fillers and %d macros" $cells $physical $others]
if {$share > $limit} {
    puts [format "check_slvt: FAIL, SLVT share %.1f%% is over the limit of %.1f%%" $share $limit]
    exit 1
}
puts [format "check_slvt: PASS, SLVT share %.1f%% within %.1f%%" $share $limit]
