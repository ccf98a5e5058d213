#!/usr/bin/env tclsh
# Withdrawn memory shape check

set shape fakeram_256x128
set inputs {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {$word eq "-shape"} {
        incr index
        set shape [lindex $argv $index]
    } else {
        lappend inputs $word
    }
}
if {$shape eq "" || ![llength $inputs]} {
    puts stderr "usage: check_withdrawn.tcl \[-shape NAME\] FILE_OR_FOLDER ..."
    exit 2
}
set needle $shape

# Read one file whole, unpacking gzip
proc read_view {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return $data
}

# List every file below a folder, links followed
proc files_below {folder} {
    set found {}
    foreach entry [lsort [glob -nocomplain -directory $folder *]] {
        if {[file isdirectory $entry]} {
            lappend found {*}[files_below $entry]
        } else {
            lappend found $entry
        }
    }
    return $found
}

set hits 0
set faults 0
set total_files 0
set total_bytes 0

foreach input $inputs {
    if {![file exists $input]} {
        puts "MISSING  $input"
        incr faults
        continue
    }
    if {[file isdirectory $input]} {
        set files [files_below $input]
        if {![llength $files]} {
            puts "EMPTY    $input"
            incr faults
            continue
        }
    } else {
        set files [list $input]
    }

    set bytes 0
    foreach path $files {
        if {[string first $needle [file tail $path]] >= 0} {
            puts "HIT      $path (file name)"
            incr hits
        }
        if {[catch {read_view $path} data]} {
            puts "UNREAD   $path: $data"
            incr faults
            continue
        }
        incr bytes [string length $data]
        set text $data
        set start 0
        set shown 0
        while {[set at [string first $needle $text $start]] >= 0} {
            incr hits
            if {$shown < 5} {
                set line [expr {[regexp -all \n [string range $text 0 $at]] + 1}]
                puts "HIT      $path:$line"
            }
            incr shown
            set start [expr {$at + [string length $needle]}]
        }
    }
    puts [format "read     %-60s %6d files %12d bytes" $input [llength $files] $bytes]
    incr total_files [llength $files]
    incr total_bytes $bytes
}

puts "checked $total_files files, $total_bytes bytes, for $shape"
if {$faults} {
    puts "withdrawn check: FAIL, $faults inputs missing or unreadable"
    exit 2
}
if {$hits} {
    puts "withdrawn check: FAIL, $shape named $hits times"
    exit 1
}
puts "withdrawn check: PASS, no view or netlist names $shape"
