#!/usr/bin/env tclsh
# usage: check_margins.tcl REFERENCE_DIR DIR FLOOR_PS [ALLOWANCE_PS]
# Each port group's setup margin at SS and hold margin at FF, in both modes, must be at least
# the reference's or the floor, whichever is smaller, less the allowance (0 unless given). Both
# folders hold the margin files of the Liberty check.

if {[llength $argv] ni {3 4}} {
    puts stderr "usage: check_margins.tcl REFERENCE_DIR DIR FLOOR_PS \[ALLOWANCE_PS\]"
    exit 2
}
lassign $argv reference_dir dir floor allowance
if {$allowance eq ""} {
    set allowance 0
}

# margins read at the table's hundredth of a ps
set resolution 0.01

proc fail_now {message} {
    puts "check_margins: FAIL, $message"
    exit 1
}

# group -> {setup hold} from the slow and the fast file of a mode
proc read_margins {dir mode} {
    set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
    set margins {}
    foreach {corner field} {ss 4 ff 5} {
        set file [file join $dir margins_$prefix$corner.txt]
        if {![file readable $file]} {
            fail_now "no margin file $file"
        }
        set channel [open $file]
        set lines [split [string trim [read $channel]] "\n"]
        close $channel
        if {![llength $lines]} {
            fail_now "$file is empty"
        }
        foreach line $lines {
            if {[llength $line] != 6 || ![string is double -strict [lindex $line $field]]} {
                fail_now "unreadable line in $file: $line"
            }
            dict set margins [lindex $line 0] $corner [lindex $line $field]
        }
    }
    return $margins
}

set faults 0
foreach mode {func shift} {
    set before [read_margins $reference_dir $mode]
    set after [read_margins $dir $mode]
    if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
        fail_now "$mode groups differ: [dict keys $before] against [dict keys $after]"
    }
    dict for {group values} $before {
        foreach {corner kind} {ss setup ff hold} {
            if {![dict exists $values $corner] || ![dict exists $after $group $corner]} {
                fail_now "no $kind margin of $group in $mode"
            }
            set old [dict get $values $corner]
            set new [dict get $after $group $corner]
            set bound [expr {min($old, $floor) - $allowance}]
            set verdict ok
            if {$new < $bound - $resolution} {
                set verdict BELOW
                incr faults
            }
            puts [format "check_margins: %-5s %-11s %-5s %9.2f -> %9.2f ps, floor %7.2f ps %s" \
                $mode $group $kind $old $new $bound $verdict]
        }
    }
}
if {$faults} {
    puts "check_margins: FAIL, $faults margins below their floor"
    exit 1
}
puts "check_margins: PASS"
