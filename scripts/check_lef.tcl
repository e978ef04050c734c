#!/usr/bin/env tclsh
# usage: check_lef.tcl ABSTRACT.lef ROUTED.def CELLS.lef

if {[llength $argv] != 3} {
    puts stderr "usage: check_lef.tcl ABSTRACT.lef ROUTED.def CELLS.lef"
    exit 2
}
lassign $argv lef_file def_file cell_lef

set faults 0
proc fault {text} {
    if {$::faults < 20} { puts "check_lef: FAULT $text" }
    incr ::faults
}
proc finish {summary} {
    if {$::faults} {
        puts "check_lef: FAIL, $::faults faults; $summary"
        exit 1
    }
    puts "check_lef: PASS, $summary"
    exit 0
}
proc read_lines {file} {
    if {![file readable $file]} {
        puts "check_lef: FAIL, cannot read $file"
        exit 1
    }
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}
proc micron {value} { expr {round($value * 1000.0)} }

# edges and pin layers of the Bracer-ECC integration notes, section Ports and edges
set edge_ports {
    south {dfi_rddata* mclk mrst_n}
    north {rr_*}
    west {lk_*}
    east {ahb_* irq hclk hrst_n scan_*}
}
set edge_count {south 643 north 530 west 34 east 122}
set edge_layer {south M5 north M5 west M4 east M4}
set supply_layer M9
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}

# site height from the kit
set site_height 0
foreach line [read_lines $cell_lef] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set site_height [micron $height]
        break
    }
}
if {!$site_height} { fault "no site size in $cell_lef" }

# die, core rows and pins of the routed layout, in database units
set channel [open $def_file]
set die {}
set dbu 0
set rows {}
set def_pins {}
set statement ""
set in_pins 0
while {[gets $channel line] >= 0} {
    if {!$in_pins} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set die [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $line -> x y count step]} {
            lappend rows [list $x $y [expr {$x + $count * $step}] [expr {$y + $site_height}]]
        } elseif {[string match "PINS *" $line]} {
            set in_pins 1
        }
        continue
    }
    if {[string match "END PINS*" $line]} break
    append statement " " $line
    if {![string match "*;" [string trim $line]]} continue
    if {![regexp {^\s*- (\S+) .*\+ DIRECTION (\S+)} $statement -> name direction]} {
        fault "unparsed pin in the layout: [string trim $statement]"
        set statement ""
        continue
    }
    set shapes {}
    if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> status x y orient]} {
        if {$orient ne "N"} { fault "layout pin $name has orientation $orient, which this check does not read" }
        foreach {all layer a b c d} [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement] {
            lappend shapes [list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
        }
    } elseif {[regexp {\+ SPECIAL} $statement]} {
        foreach {all layer a b c d} [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement] {
            lappend shapes [list $layer $a $b $c $d]
        }
    }
    dict set def_pins $name [dict create direction $direction shapes $shapes]
    set statement ""
}
close $channel
if {$dbu != 1000} { fault "layout units are $dbu a micron, not 1000" }
if {[llength $die] != 4} { fault "no die area in $def_file" }
if {![llength $rows]} { fault "no rows in $def_file" }
if {![dict size $def_pins]} { fault "no pins in $def_file" }
if {$faults} { finish "layout unreadable" }
lassign $die die_x0 die_y0 die_x1 die_y1
set core [list [tcl::mathfunc::min {*}[lmap r $rows {lindex $r 0}]] [tcl::mathfunc::min {*}[lmap r $rows {lindex $r 1}]] \
    [tcl::mathfunc::max {*}[lmap r $rows {lindex $r 2}]] [tcl::mathfunc::max {*}[lmap r $rows {lindex $r 3}]]]

# the abstract
set size {}
set macro ""
set lef_pins {}
set obstructions {}
set context top
set pin ""
set layer ""
set number 0
foreach line [read_lines $lef_file] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch -regexp -matchvar match -- $line {
        {^(VERSION|BUSBITCHARS|DIVIDERCHAR) .*;$} {}
        {^UNITS$} { set context units }
        {^DATABASE MICRONS (\d+) ;$} { if {[lindex $match 1] != 1000} { fault "abstract units are [lindex $match 1] a micron" } }
        {^END UNITS$} { set context top }
        {^MACRO (\S+)$} { set macro [lindex $match 1]; set context macro }
        {^(FOREIGN \S+ 0 0|ORIGIN 0 0|CLASS BLOCK|SYMMETRY .*) ;$} {}
        {^SIZE (\S+) BY (\S+) ;$} { set size [list [micron [lindex $match 1]] [micron [lindex $match 2]]] }
        {^PIN (\S+)$} { set pin [lindex $match 1]; set context pin; dict set lef_pins $pin {direction {} use {} shapes {}} }
        {^DIRECTION (\S+) ;$} { dict set lef_pins $pin direction [lindex $match 1] }
        {^USE (\S+) ;$} { dict set lef_pins $pin use [lindex $match 1] }
        {^PORT$} {}
        {^LAYER (\S+) ;$} { set layer [lindex $match 1] }
        {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} {
            set shape [list $layer {*}[lmap value [lrange $match 1 4] {micron $value}]]
            if {$context eq "pin"} {
                dict with lef_pins $pin { lappend shapes $shape }
            } elseif {$context eq "obs"} {
                lappend obstructions $shape
            } else {
                fault "line $number: a shape outside a pin or the obstructions"
            }
        }
        {^END$} { if {$context eq "obs"} { set context macro } }
        {^END LIBRARY$} { set context done }
        {^END (\S+)$} {
            if {[lindex $match 1] eq $pin && $context eq "pin"} { set context macro } elseif {[lindex $match 1] eq $macro} { set context top }
        }
        {^OBS$} { set context obs }
        default { fault "line $number unparsed: $line" }
    }
}
if {$macro eq ""} { fault "no macro in $lef_file" }
if {$context ne "done"} { fault "$lef_file ends before END LIBRARY" }

# outline
set die_size [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
if {$size ne $die_size} { fault "macro size $size differs from the die $die_size (database units)" }

# signal pins: the layout's own shapes, on their edge and layer
proc edge_of {name} {
    foreach {edge patterns} $::edge_ports {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $edge }
        }
    }
    return ""
}
set counted {south 0 north 0 west 0 east 0}
dict for {name record} $def_pins {
    if {$name in {VDD VSS}} continue
    if {![dict exists $lef_pins $name]} { fault "no pin $name"; continue }
    set lef_pin [dict get $lef_pins $name]
    if {[dict get $lef_pin direction] ne [dict get $record direction]} {
        fault "$name is [dict get $lef_pin direction], the layout has [dict get $record direction]"
    }
    set edge [edge_of $name]
    if {$edge eq ""} { fault "$name has no edge in the integration notes"; continue }
    dict incr counted $edge
    set shapes [dict get $lef_pin shapes]
    if {[lsort $shapes] ne [lsort [dict get $record shapes]]} {
        fault "$name shapes {$shapes} differ from the layout's {[dict get $record shapes]}"
    }
    if {![llength $shapes]} { fault "$name has no port shape"; continue }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ne [dict get $edge_layer $edge]} { fault "$name is on $layer, not [dict get $edge_layer $edge]" }
        if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} { fault "$name leaves the die" }
        set touches [dict create south [expr {$y0 == $die_y0}] north [expr {$y1 == $die_y1}] \
            west [expr {$x0 == $die_x0}] east [expr {$x1 == $die_x1}]]
        if {![dict get $touches $edge]} { fault "$name does not touch the $edge edge" }
    }
    dict set positions $name [lrange [lindex $shapes 0] 1 2]
}
dict for {name record} $lef_pins {
    if {![dict exists $def_pins $name]} { fault "pin $name is not a port of the layout" }
}
dict for {edge count} $edge_count {
    if {[dict get $counted $edge] != $count} { fault "[dict get $counted $edge] pins on the $edge edge, not $count" }
}

# bit order along the north and south edges, west to east
foreach {bus width} {dfi_rddata 640 rr_data 512} {
    set last -1
    for {set bit 0} {$bit < $width} {incr bit} {
        if {![info exists positions] || ![dict exists $positions "$bus\[$bit\]"]} { fault "no $bus\[$bit\]"; break }
        set x [lindex [dict get $positions "$bus\[$bit\]"] 0]
        if {$x <= $last} { fault "$bus\[$bit\] lies west of the bit before it"; break }
        set last $x
    }
}

# supply pins
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $lef_pins $name]} { fault "no supply pin $name"; continue }
    set shapes [dict get $lef_pins $name shapes]
    if {[dict get $lef_pins $name use] ne $use} { fault "$name is USE [dict get $lef_pins $name use], not $use" }
    if {![llength $shapes]} { fault "$name has no port shape" }
    foreach shape $shapes {
        if {[lindex $shape 0] ne $supply_layer} { fault "$name has a shape on [lindex $shape 0]"; break }
    }
    dict set supply_shapes $name [llength $shapes]
}

# Obstructions over the core on every signal layer. The rectangles of a layer are cut into
# cells at their own edges, and each cell inside the core must lie in one of them.
foreach target $obstructed_layers {
    set boxes [lmap shape $obstructions { if {[lindex $shape 0] ne $target} continue; lrange $shape 1 4 }]
    lassign $core cx0 cy0 cx1 cy1
    set xs [lsort -integer -unique [concat $cx0 $cx1 [lmap b $boxes { expr {max($cx0, min($cx1, [lindex $b 0]))} }] [lmap b $boxes { expr {max($cx0, min($cx1, [lindex $b 2]))} }]]]
    set ys [lsort -integer -unique [concat $cy0 $cy1 [lmap b $boxes { expr {max($cy0, min($cy1, [lindex $b 1]))} }] [lmap b $boxes { expr {max($cy0, min($cy1, [lindex $b 3]))} }]]]
    set open 0
    for {set i 0} {$i < [llength $xs] - 1 && !$open} {incr i} {
        set mx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1 && !$open} {incr j} {
            set my [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set inside 0
            foreach b $boxes {
                lassign $b x0 y0 x1 y1
                if {$mx > $x0 && $mx < $x1 && $my > $y0 && $my < $y1} { set inside 1; break }
            }
            if {!$inside} { set open 1; fault [format "core on %s is open near (%.3f, %.3f) um" $target [expr {$mx / 1000.0}] [expr {$my / 1000.0}]] }
        }
    }
}

set signal_count [expr {[dict size $lef_pins] - [llength [dict keys $lef_pins V??]]}]
finish [format "%d signal pins (south %d, north %d, west %d, east %d), supply shapes on %s VDD %s VSS %s, obstructed %s over core %.3f x %.3f um, size %.3f x %.3f um" \
    $signal_count {*}[dict values $counted] $supply_layer \
    [expr {[info exists supply_shapes] && [dict exists $supply_shapes VDD] ? [dict get $supply_shapes VDD] : 0}] \
    [expr {[info exists supply_shapes] && [dict exists $supply_shapes VSS] ? [dict get $supply_shapes VSS] : 0}] \
    [lindex $obstructed_layers 0]-[lindex $obstructed_layers end] \
    [expr {([lindex $core 2] - [lindex $core 0]) / 1000.0}] [expr {([lindex $core 3] - [lindex $core 1]) / 1000.0}] \
    [expr {[lindex $size 0] / 1000.0}] [expr {[lindex $size 1] / 1000.0}]]
