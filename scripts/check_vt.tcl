#!/usr/bin/env tclsh
# usage: check_vt.tcl MAX_PERCENT DEF LEF...

if {[llength $argv] < 3} {
    puts stderr "usage: check_vt.tcl MAX_PERCENT DEF LEF..."
    exit 2
}
set argv [lassign $argv maximum def]

proc read_text {file} {
    set fh [open $file rb]
    set text [read $fh]
    close $fh
    return $text
}

# master classes from the lef
foreach file $argv {
    set name ""
    foreach line [split [read_text $file] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} continue
        if {$name ne "" && [regexp {^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?} $line -> class subclass]} {
            switch -- "$class $subclass" {
                "CORE SPACER" { set kind($name) fill }
                "CORE WELLTAP" { set kind($name) tap }
                "BLOCK " { set kind($name) macro }
                default { set kind($name) logic }
            }
            set name ""
        }
    }
}

set text [read_text $def]
set from [string first "\nCOMPONENTS " $text]
set to [string first "\nEND COMPONENTS" $text $from]
if {$from < 0 || $to < 0} {
    puts "check_vt: FAIL, no components in $def"
    exit 1
}
set components [string range $text [string first ";" $text $from]+1 $to]
unset text

# fill is left out, taps and macros are counted
set counts [dict create logic 0 tap 0 macro 0 fill 0]
set slvt [dict create logic 0 tap 0 macro 0 fill 0]
set unknown {}
foreach {- instance cell} [regexp -all -inline {\n\s*-\s+(\S+)\s+(\S+)} $components] {
    if {![info exists kind($cell)]} {
        dict set unknown $cell 1
        continue
    }
    dict incr counts $kind($cell)
    if {[string match *_SL $cell]} { dict incr slvt $kind($cell) }
}
if {[dict size $unknown]} {
    puts "check_vt: FAIL, masters in no lef: [join [dict keys $unknown] {, }]"
    exit 1
}

set total [expr {[dict get $counts logic] + [dict get $counts tap] + [dict get $counts macro]}]
set total_slvt [expr {[dict get $slvt logic] + [dict get $slvt tap] + [dict get $slvt macro]}]
if {!$total} {
    puts "check_vt: FAIL, no instances in $def"
    exit 1
}
set share [expr {100.0 * $total_slvt / $total}]
set logic_share [expr {[dict get $counts logic] ? 100.0 * [dict get $slvt logic] / [dict get $counts logic] : 0.0}]
puts [format "check_vt: %d SLVT of %d instances, %.2f%% (maximum %s%%)" $total_slvt $total $share $maximum]
puts [format "check_vt: counted %d logic, %d tap and %d macro instances, left out %d fill" \
    [dict get $counts logic] [dict get $counts tap] [dict get $counts macro] [dict get $counts fill]]
puts [format "check_vt: SLVT is %.2f%% of the logic instances alone" $logic_share]
if {$share > $maximum} {
    puts "check_vt: FAIL"
    exit 1
}
puts "check_vt: PASS"
