if {$argc != 1} {
    puts "usage: tclsh scripts/check_lanes.tcl placed.def"
    exit 2
}
set def_path [lindex $argv 0]
if {[catch {open $def_path} file]} {
    puts "check_lanes: FAIL, cannot read $def_path"
    exit 1
}

# placed lane cells and read-return pins
set dbu 0
set section ""
set statement ""
set pin_x {}
while {[gets $file line] >= 0} {
    set word ""
    regexp {^\s*(\S+)\s*(\S*)} $line -> word second
    if {$word eq "UNITS"} { regexp {MICRONS\s+(\d+)} $line -> dbu }
    if {$word in {COMPONENTS PINS}} { set section $word; continue }
    if {$word eq "END" && $second eq $section} { set section ""; continue }
    if {$word eq "NETS"} break
    if {$section eq ""} continue
    append statement " " $line
    if {![string match *\; [string trim $line]]} continue

    if {$section eq "COMPONENTS"
        && [regexp {^\s*-\s+u_lane\\?\[(\d+)\\?\]\.} $statement -> lane]
        && [regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> x y]} {
        lappend cells($lane) $x
    }
    if {$section eq "PINS"
        && [regexp {^\s*-\s+rr_data\\?\[(\d+)\\?\]\s} $statement -> bit]
        && [regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> x y]} {
        lappend pin_x $x
    }
    set statement ""
}
close $file
if {!$dbu} {
    puts "check_lanes: FAIL, no UNITS in $def_path"
    exit 1
}
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# The read-return pins stand over the lane band, which runs from the history column to the
# register column, so their span gives the band without the floorplan settings.
if {[llength $pin_x] != 512} {
    puts "check_lanes: FAIL, [llength $pin_x] rr_data pins placed, not 512"
    exit 1
}
set pin_x [lsort -integer $pin_x]
set step [expr {double([lindex $pin_x end] - [lindex $pin_x 0]) / 511}]
set band_left [expr {[lindex $pin_x 0] - $step / 2}]
set band_right [expr {[lindex $pin_x end] + $step / 2}]
set quarter [expr {($band_right - $band_left) / 4}]
puts "check_lanes: $def_path, lane band x [um $band_left] to [um $band_right] um"

set faults {}
set extra [lsort -integer [lmap lane [array names cells] { if {$lane < 4} continue; set lane }]]
if {[llength $extra]} { lappend faults "cells of lanes $extra, beyond the band's four quarters" }

puts [format "%-5s %6s %9s %7s %21s %21s  %s" lane cells centroid margin "80% of cells" quarter ""]
set previous ""
for {set lane 0} {$lane < 4} {incr lane} {
    set from [expr {$band_left + $lane * $quarter}]
    set to [expr {$from + $quarter}]
    if {![info exists cells($lane)]} {
        puts [format "%-5d %6d %9s %7s %21s %21s  %s" $lane 0 - - - "[um $from] to [um $to]" "no cells"]
        lappend faults "lane $lane has no placed cells"
        continue
    }

    set xs [lsort -integer $cells($lane)]
    set count [llength $xs]
    set sum 0
    foreach x $xs { incr sum $x }
    set centroid [expr {double($sum) / $count}]
    set low [lindex $xs [expr {int(0.1 * ($count - 1))}]]
    set high [lindex $xs [expr {int(ceil(0.9 * ($count - 1)))}]]

    set verdict {}
    if {$centroid < $from || $centroid >= $to} {
        lappend verdict "outside its quarter"
        lappend faults "lane $lane centroid [um $centroid] um is outside quarter $lane"
    }
    if {$previous ne "" && $centroid <= $previous} {
        lappend verdict "west of lane [expr {$lane - 1}]"
        lappend faults "lane $lane centroid is not east of lane [expr {$lane - 1}]"
    }
    set previous $centroid
    set margin [expr {min($centroid - $from, $to - $centroid)}]
    puts [format "%-5d %6d %9s %7s %21s %21s  %s" $lane $count [um $centroid] [um $margin] \
        "[um $low] to [um $high]" "[um $from] to [um $to]" [expr {[llength $verdict] ? [join $verdict ", "] : "ok"}]]
}

if {[llength $faults]} {
    foreach fault $faults { puts "check_lanes: FAULT $fault" }
    puts "check_lanes: FAIL, [llength $faults] faults"
    exit 1
}
puts "check_lanes: PASS"
