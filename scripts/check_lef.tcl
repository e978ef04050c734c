#!/usr/bin/env tclsh
# usage: check_lef.tcl ABSTRACT.lef ROUTED.def CELLS.lef TECH.lef

if {[llength $argv] != 4} {
    puts stderr "usage: check_lef.tcl ABSTRACT.lef ROUTED.def CELLS.lef TECH.lef"
    exit 2
}
lassign $argv lef_file def_file cell_lef tech_lef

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

# Spacing rules of the routing layers. An obstruction is wider than any row of a spacing
# table, so a shape beside it is held to the table's widest row at the shape's run length.
# Layers without a table keep their plain SPACING. LEF58 properties are not read.
set spacing {}
set wide_table {}
set tech_layer ""
set table_text ""
foreach line [read_lines $tech_lef] {
    set line [lindex [split $line "#"] 0]
    if {$table_text ne ""} {
        append table_text " " $line
        if {[string first ";" $table_text] < 0} continue
        set words [string map {";" " "} $table_text]
        set table_text ""
        if {[lindex $words 0] ne "PARALLELRUNLENGTH"} continue
        set first_row [lsearch -exact $words WIDTH]
        set last_row [lsearch -exact -all $words WIDTH]
        set lengths [lmap value [lrange $words 1 $first_row-1] {micron $value}]
        set values [lmap value [lrange $words [lindex $last_row end]+2 end] {micron $value}]
        if {$first_row < 2 || [llength $values] != [llength $lengths]} {
            fault "unparsed spacing table of $tech_layer in $tech_lef"
            continue
        }
        dict set wide_table $tech_layer [list $lengths $values]
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set tech_layer $name
        set routing 0
        set plain {}
    } elseif {$tech_layer eq ""} {
        continue
    } elseif {[regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
        set routing 1
    } elseif {[regexp {^\s*SPACING\s+([0-9.]+)\s*;} $line -> value]} {
        lappend plain [micron $value]
    } elseif {[regexp {^\s*SPACINGTABLE\s*$} $line]} {
        set table_text " "
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $tech_layer} {
        if {!$routing} {
            dict unset wide_table $tech_layer
        } elseif {[llength $plain]} {
            dict set spacing $tech_layer [tcl::mathfunc::min {*}$plain]
        }
        set tech_layer ""
    }
}
proc clearance {layer length} {
    if {[dict exists $::wide_table $layer]} {
        lassign [dict get $::wide_table $layer] lengths values
        set value [lindex $values 0]
        foreach run $lengths entry $values {
            if {$run < $length || $run == 0} { set value $entry }
        }
        return $value
    }
    return [dict get $::spacing $layer]
}
foreach layer [concat $supply_layer [dict values $edge_layer]] {
    if {![dict exists $spacing $layer] && ![dict exists $wide_table $layer]} {
        fault "no spacing rule for $layer in $tech_lef"
        dict set spacing $layer 0
    }
}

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

# Obstructions over an area. The rectangles that reach into it are cut into cells at
# their own edges, and each cell inside the area must lie in one of them.
proc first_open {boxes area} {
    lassign $area ax0 ay0 ax1 ay1
    set boxes [lmap b $boxes {
        lassign $b x0 y0 x1 y1
        if {$x1 <= $ax0 || $x0 >= $ax1 || $y1 <= $ay0 || $y0 >= $ay1} continue
        set b
    }]
    set xs [lsort -integer -unique [concat $ax0 $ax1 [lmap b $boxes { expr {max($ax0, min($ax1, [lindex $b 0]))} }] [lmap b $boxes { expr {max($ax0, min($ax1, [lindex $b 2]))} }]]]
    set ys [lsort -integer -unique [concat $ay0 $ay1 [lmap b $boxes { expr {max($ay0, min($ay1, [lindex $b 1]))} }] [lmap b $boxes { expr {max($ay0, min($ay1, [lindex $b 3]))} }]]]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set mx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set my [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set inside 0
            foreach b $boxes {
                lassign $b x0 y0 x1 y1
                if {$mx > $x0 && $mx < $x1 && $my > $y0 && $my < $y1} { set inside 1; break }
            }
            if {!$inside} { return [list $mx $my] }
        }
    }
    return {}
}
foreach shape $obstructions {
    dict lappend layer_boxes [lindex $shape 0] [lrange $shape 1 4]
}
proc boxes_on {layer} {
    if {[info exists ::layer_boxes] && [dict exists $::layer_boxes $layer]} { return [dict get $::layer_boxes $layer] }
    return {}
}
foreach {target area name} [concat [join [lmap layer $obstructed_layers {list $layer $core core}]] M8 [list $die] die] {
    set point [first_open [boxes_on $target] $area]
    if {[llength $point]} {
        fault [format "%s on %s is open near (%.3f, %.3f) um" $name $target [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]]
    }
}

# No obstruction on a pin's layer may come closer to the pin than the layer's spacing
# beside a wide shape.
proc near_obstruction {layer x0 y0 x1 y1} {
    set gap [clearance $layer [expr {max($x1 - $x0, $y1 - $y0)}]]
    foreach b [boxes_on $layer] {
        lassign $b bx0 by0 bx1 by1
        if {$bx0 < $x1 + $gap && $bx1 > $x0 - $gap && $by0 < $y1 + $gap && $by1 > $y0 - $gap} { return [list $gap $b] }
    }
    return {}
}
proc near_text {near} {
    lassign $near gap box
    format "%.3f um of the obstruction (%s) um" [expr {$gap / 1000.0}] [join [lmap v $box {format %.3f [expr {$v / 1000.0}]}]]
}
set access 0
dict for {name record} $lef_pins {
    if {$name in {VDD VSS}} continue
    set clear 1
    foreach shape [dict get $record shapes] {
        set near [near_obstruction {*}$shape]
        if {[llength $near]} {
            set clear 0
            fault "$name on [lindex $shape 0] lies within [near_text $near]"
        }
    }
    incr access $clear
}

# Free columns on the supply layer: x ranges that no obstruction on it crosses at any height.
# Each supply shape must lie in one, clear of the obstructions, and each must carry a supply shape.
set free {}
set position $die_x0
foreach span [lsort -integer -index 0 [lmap b [boxes_on $supply_layer] {list [lindex $b 0] [lindex $b 2]}]] {
    lassign $span low high
    if {$low > $position} { lappend free [list $position $low] }
    set position [expr {max($position, $high)}]
}
if {$position < $die_x1} { lappend free [list $position $die_x1] }
set column_shapes {}
foreach name {VDD VSS} {
    if {![dict exists $lef_pins $name]} continue
    foreach shape [dict get $lef_pins $name shapes] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ne $supply_layer} continue
        set near [near_obstruction {*}$shape]
        if {[llength $near]} {
            fault [format "%s at x %.3f um lies within %s" $name [expr {$x0 / 1000.0}] [near_text $near]]
        }
        set column ""
        foreach c $free {
            if {[lindex $c 0] <= $x0 && [lindex $c 1] >= $x1} { set column $c }
        }
        if {$column eq ""} {
            fault [format "%s at x %.3f um is in no free %s column over the die height" $name [expr {$x0 / 1000.0}] $supply_layer]
            continue
        }
        dict lappend column_shapes $column $name
    }
}
set column_text {}
foreach c $free {
    set range [format "%.3f to %.3f um" {*}[lmap v $c {expr {$v / 1000.0}}]]
    if {![dict exists $column_shapes $c]} {
        fault "free $supply_layer column $range carries no supply shape"
        continue
    }
    set names [dict get $column_shapes $c]
    lappend column_text [format "%s (VDD %d, VSS %d)" $range [llength [lsearch -all $names VDD]] [llength [lsearch -all $names VSS]]]
}
if {[llength $column_text] > 4} {
    set column_text [list [lindex $column_text 0] "[expr {[llength $column_text] - 2}] more" [lindex $column_text end]]
}
set column_text [format "%d: %s" [llength $free] [expr {[llength $column_text] ? [join $column_text ", "] : "none"}]]

set signal_count [expr {[dict size $lef_pins] - [llength [dict keys $lef_pins V??]]}]
finish [format "%d signal pins (south %d, north %d, west %d, east %d), %d of them clear of the obstructions, supply shapes on %s VDD %s VSS %s, free %s columns %s, obstructed %s over core %.3f x %.3f um and M8 over the die, size %.3f x %.3f um" \
    $signal_count {*}[dict values $counted] $access $supply_layer \
    [expr {[info exists supply_shapes] && [dict exists $supply_shapes VDD] ? [dict get $supply_shapes VDD] : 0}] \
    [expr {[info exists supply_shapes] && [dict exists $supply_shapes VSS] ? [dict get $supply_shapes VSS] : 0}] \
    $supply_layer $column_text \
    [lindex $obstructed_layers 0]-[lindex $obstructed_layers end] \
    [expr {([lindex $core 2] - [lindex $core 0]) / 1000.0}] [expr {([lindex $core 3] - [lindex $core 1]) / 1000.0}] \
    [expr {[lindex $size 0] / 1000.0}] [expr {[lindex $size 1] / 1000.0}]]
