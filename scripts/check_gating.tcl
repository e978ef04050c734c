#!/usr/bin/env tclsh
# usage: check_gating.tcl MIN_PERCENT DEF LIBERTY...

if {[llength $argv] < 3} {
    puts stderr "usage: check_gating.tcl MIN_PERCENT DEF LIBERTY..."
    exit 2
}
set argv [lassign $argv minimum def]

proc read_text {file} {
    set fh [open $file rb]
    if {[string match *.gz $file]} { zlib push gunzip $fh }
    set text [read $fh]
    close $fh
    return $text
}

proc section {text name} {
    set from [string first "\n$name " $text]
    set to [string first "\nEND $name" $text $from]
    if {$from < 0 || $to < 0} {
        puts "check_gating: FAIL, no $name in the DEF"
        exit 1
    }
    return [string range $text [string first ";" $text $from]+1 $to]
}

proc plain {expression} {
    return [string map {" " "" "(" "" ")" "" "\"" ""} $expression]
}

# cell kinds from the liberty: flop (with its clock pin), clock gate, buffer, inverter.
# Cells found in none of the files, macros among them, are none of these, so a clock
# that passes through one counts as ungated.
foreach file $argv {
    set text [read_text $file]
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([^)"\s]+)"?\s*\)} $text]
    set count [expr {[llength $starts] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $starts [expr {2 * $i}]] from
        set name [string range $text {*}[lindex $starts [expr {2 * $i + 1}]]]
        set to [expr {$i + 1 < $count ? [lindex $starts [expr {2 * $i + 2}] 0] : [string length $text]}]
        set body [string range $text $from $to]

        set inputs {}
        set outputs {}
        set pins [regexp -all -indices -inline {[^_a-z]pin\s*\(\s*"?(\w+)"?\s*\)} $body]
        set pin_count [expr {[llength $pins] / 2}]
        for {set p 0} {$p < $pin_count} {incr p} {
            set pin [string range $body {*}[lindex $pins [expr {2 * $p + 1}]]]
            set pin_from [lindex $pins [expr {2 * $p}] 0]
            set pin_to [expr {$p + 1 < $pin_count ? [lindex $pins [expr {2 * $p + 2}] 0] : [string length $body]}]
            set pin_body [string range $body $pin_from $pin_to]
            if {![regexp {direction\s*:\s*"?(\w+)} $pin_body -> direction]} continue
            if {$direction eq "input"} {
                lappend inputs $pin
            } elseif {$direction eq "output"} {
                set function ""
                regexp {\sfunction\s*:\s*"([^"]*)"} $pin_body -> function
                lappend outputs $pin [plain $function]
            }
        }
        set cell_outputs($name) [dict keys $outputs]

        if {[regexp {clock_gating_integrated_cell} $body]} {
            set kind($name) gate
        } elseif {[regexp {\sff\s*\([^)]*\)\s*\{[^\}]*clocked_on\s*:\s*"([^"]*)"} $body -> clock]} {
            set kind($name) flop
            set clock_pin($name) [string trimleft [plain $clock] !]
        } elseif {[llength $inputs] == 1 && [dict size $outputs] == 1} {
            set function [lindex $outputs 1]
            set input [lindex $inputs 0]
            if {$function eq $input} {
                set kind($name) buffer
            } elseif {$function eq "!$input"} {
                set kind($name) inverter
            }
            set buffer_input($name) $input
        }
    }
}
if {![array size kind]} {
    puts "check_gating: FAIL, no cells read from the liberty files"
    exit 1
}

# instances
set text [read_text $def]
foreach {- instance cell} [regexp -all -inline {\n\s*-\s+(\S+)\s+(\S+)} [section $text COMPONENTS]] {
    set master($instance) $cell
}

# connections: each net's driver, and the net on each pin
foreach statement [split [section $text NETS] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement all net]} continue
    set end [string first "+" $statement]
    set rest [string range $statement [string length $all] [expr {$end < 0 ? "end" : $end - 1}]]
    foreach {- instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $rest] {
        set pin_net($instance,$pin) $net
        if {$instance eq "PIN"} {
            if {![info exists driver($net)]} { set driver($net) [list PIN $pin] }
        } elseif {[info exists master($instance)] && [info exists cell_outputs($master($instance))]
                  && $pin in $cell_outputs($master($instance))} {
            set driver($net) [list $instance $pin]
        }
    }
}
unset text

# each flop's clock, back through buffers and inverters
set flops 0
set gated 0
set ungated_by_unit {}
foreach instance [array names master] {
    set cell $master($instance)
    if {![info exists kind($cell)] || $kind($cell) ne "flop"} continue
    incr flops
    set at $instance
    set pin $clock_pin($cell)
    set result ungated
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![info exists pin_net($at,$pin)] || ![info exists driver($pin_net($at,$pin))]} break
        lassign $driver($pin_net($at,$pin)) source source_pin
        if {$source eq "PIN"} break
        set source_cell $master($source)
        if {![info exists kind($source_cell)]} break
        if {$kind($source_cell) eq "gate"} {
            set result gated
            break
        }
        if {$kind($source_cell) ni {buffer inverter}} break
        set at $source
        set pin $buffer_input($source_cell)
    }
    if {$result eq "gated"} {
        incr gated
    } else {
        dict incr ungated_by_unit [lindex [split $instance .] 0]
    }
}

if {!$flops} {
    puts "check_gating: FAIL, no flops found in $def"
    exit 1
}
set share [expr {100.0 * $gated / $flops}]
puts [format "check_gating: %d of %d flops behind clock gates, %.2f%% (minimum %s%%)" $gated $flops $share $minimum]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $ungated_by_unit] {
    puts [format "check_gating:   ungated %6d  %s" $count $unit]
}
if {$share < $minimum} {
    puts "check_gating: FAIL"
    exit 1
}
puts "check_gating: PASS"
