set lef_path $views/$design.lef
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A database that breaks the rules below must not leave a view behind that hides it.
proc abstract_stop {message} {
    file delete $::lef_path
    error "abstract: $message"
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# routing layers up to the supply pins
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    lappend routing_layers $name
    dict set keepouts $name {}
    if {$name eq $supply_pin_layer} break
}
if {[lindex $routing_layers end] ne $supply_pin_layer} {
    abstract_stop "no routing layer $supply_pin_layer in the technology"
}

# The obstruction beside a pin is wider than any row of the spacing table, so the parent's
# wire on the pin is held to the widest row's spacing at the pin's length, not to the
# minimum spacing (0.072 um against 0.024 um on M4 and M5, 1.0 um against 0.04 um beside
# the M9 straps).
proc abstract_clearance {layer_name x0 y0 x1 y1} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {![$layer hasV55SpacingRules]} { return [$layer getSpacing] }
    set die [[ord::get_db_block] getDieArea]
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    return [$layer findV55Spacing [expr {max([$die dx], [$die dy])}] $length]
}

# Signal pins must touch the die edge that their layer runs into, so that the parent
# reaches each one along its own track.
set straps {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {$supply} {
                if {$layer ne $supply_pin_layer} {
                    abstract_stop "supply pin $name has a shape on $layer"
                }
                lappend straps [list $name $x0 $y0 $x1 $y1]
                continue
            }
            if {$layer eq $pin_layer_edge_ew} {
                set on_edge [expr {$x0 == $die_x0 || $x1 == $die_x1}]
            } elseif {$layer eq $pin_layer_edge_ns} {
                set on_edge [expr {$y0 == $die_y0 || $y1 == $die_y1}]
            } else {
                abstract_stop "pin $name is on $layer, not on $pin_layer_edge_ew or $pin_layer_edge_ns"
            }
            if {!$on_edge} {
                abstract_stop "pin $name on $layer does not touch its die edge"
            }
            set grow [abstract_clearance $layer $x0 $y0 $x1 $y1]
            dict lappend keepouts $layer [list \
                [expr {max($die_x0, $x0 - $grow)}] [expr {max($die_y0, $y0 - $grow)}] \
                [expr {min($die_x1, $x1 + $grow)}] [expr {min($die_y1, $y1 + $grow)}]]
        }
    }
}
if {![llength $straps]} { abstract_stop "no supply pins" }

# nothing but the supply straps on the supply pin layer
proc abstract_covered {net box} {
    foreach strap $::straps {
        lassign $strap strap_net x0 y0 x1 y1
        if {$strap_net eq $net && [$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            return 1
        }
    }
    return 0
}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set top [expr {$via eq "NULL" ? [[[$shape getVia] getTopLayer] getName] : [[$via getTopLayer] getName]}]
                set on_supply_layer [expr {$top eq $supply_pin_layer}]
            } else {
                set on_supply_layer [expr {[[$shape getTechLayer] getName] eq $supply_pin_layer}]
            }
            if {$on_supply_layer} {
                abstract_stop "net [$net getName] has a routed shape on $supply_pin_layer"
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_pin_layer} continue
            if {[$net getSigType] ni {POWER GROUND} || ![abstract_covered [$net getName] $box]} {
                abstract_stop "net [$net getName] has a shape on $supply_pin_layer outside the supply pins"
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $supply_pin_layer} {
        abstract_stop "the block has an obstruction on $supply_pin_layer"
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $supply_pin_layer} {
            abstract_stop "cell $name has a shape on $supply_pin_layer"
        }
    }
}

# Each supply net's straps must repeat at one pitch, since the parent lays its own straps
# over them at that pitch and offset.
foreach net [lsort -unique [lmap strap $straps {lindex $strap 0}]] {
    set net_straps [lsort -integer -index 1 [lsearch -all -inline -index 0 $straps $net]]
    set widths [lsort -unique [lmap strap $net_straps {expr {[lindex $strap 3] - [lindex $strap 1]}}]]
    if {[llength $widths] != 1} { abstract_stop "$net straps have widths $widths" }
    set pitches {}
    for {set i 1} {$i < [llength $net_straps]} {incr i} {
        lappend pitches [expr {[lindex $net_straps $i 1] - [lindex $net_straps $i-1 1]}]
    }
    set pitches [lsort -unique $pitches]
    if {[llength $pitches] > 1} { abstract_stop "$net straps have pitches $pitches" }
    set width [expr {double($widths) / $dbu}]
    set pitch [expr {[llength $pitches] ? double($pitches) / $dbu : 0}]
    set offset [expr {double([lindex $net_straps 0 1] - $die_x0) / $dbu}]
    puts [format "abstract: %s straps on %s, %d of width %.3f um at pitch %.3f um, the first at x %.3f um" \
        $net $supply_pin_layer [llength $net_straps] $width $pitch $offset]
    foreach strap $net_straps {
        lassign $strap strap_net x0 y0 x1 y1
        set column_grow [abstract_clearance $supply_pin_layer $x0 $y0 $x1 $y1]
        dict lappend keepouts $supply_pin_layer [list [expr {max($die_x0, $x0 - $column_grow)}] $die_y0 \
            [expr {min($die_x1, $x1 + $column_grow)}] $die_y1]
    }
}

# The die less the keep-outs, cut into slabs at every keep-out edge along one axis and
# merged across slabs. Both axes are tried and the one with fewer rectangles is kept.
proc abstract_slabs {holes axis} {
    global die_x0 die_y0 die_x1 die_y1
    if {$axis eq "x"} {
        set low $die_x0; set high $die_x1; set across_low $die_y0; set across_high $die_y1
        set holes [lmap hole $holes { lassign $hole x0 y0 x1 y1; list $x0 $x1 $y0 $y1 }]
    } else {
        set low $die_y0; set high $die_y1; set across_low $die_x0; set across_high $die_x1
        set holes [lmap hole $holes { lassign $hole x0 y0 x1 y1; list $y0 $y1 $x0 $x1 }]
    }
    set holes [lsort -integer -index 0 $holes]
    set cuts [lsort -integer -unique [concat $low $high {*}[lmap hole $holes {lrange $hole 0 1}]]]

    set rects {}
    set open {}
    set active {}
    set next 0
    for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
        set start [lindex $cuts $i]
        set end [lindex $cuts $i+1]
        while {$next < [llength $holes] && [lindex $holes $next 0] <= $start} {
            lappend active [lindex $holes $next]
            incr next
        }
        set active [lmap hole $active { if {[lindex $hole 1] <= $start} continue; set hole }]
        set spans [lsort -integer -index 0 [lmap hole $active {lrange $hole 2 3}]]

        set free {}
        set position $across_low
        foreach span $spans {
            lassign $span span_low span_high
            if {$span_low > $position} { lappend free [list $position $span_low] }
            set position [expr {max($position, $span_high)}]
        }
        if {$position < $across_high} { lappend free [list $position $across_high] }

        # a free span that continues the same span of the slab before extends its rectangle
        set still_open {}
        foreach span $free {
            if {[dict exists $open $span]} {
                set index [dict get $open $span]
                lset rects $index 1 $end
            } else {
                set index [llength $rects]
                lappend rects [list $start $end {*}$span]
            }
            dict set still_open $span $index
        }
        set open $still_open
    }

    if {$axis eq "x"} {
        return [lmap rect $rects { lassign $rect x0 x1 y0 y1; list $x0 $y0 $x1 $y1 }]
    }
    return [lmap rect $rects { lassign $rect y0 y1 x0 x1; list $x0 $y0 $x1 $y1 }]
}

set decimals [expr {int(ceil(log10($dbu)))}]
proc abstract_micron {value} {
    set text [format "%.*f" $::decimals [expr {double($value) / $::dbu}]]
    if {[string first . $text] >= 0} { set text [string trimright [string trimright $text 0] .] }
    return $text
}

set obstruction_lines {}
foreach layer $routing_layers {
    set by_x [abstract_slabs [dict get $keepouts $layer] x]
    set by_y [abstract_slabs [dict get $keepouts $layer] y]
    set rects [expr {[llength $by_y] < [llength $by_x] ? $by_y : $by_x}]
    set rects [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
    lappend obstruction_lines "    LAYER $layer ;"
    foreach rect $rects {
        lappend obstruction_lines "     RECT  [join [lmap value $rect {abstract_micron $value}]] ;"
    }
    puts "abstract: $layer obstructed by [llength $rects] rectangles around [llength [dict get $keepouts $layer]] keep-outs"
}

# Rewrite the obstructions of the written view. Layers other than the routing layers,
# such as the implants, stay as written.
set channel [open $lef_path]
set lines [split [read $channel] "\n"]
close $channel
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start [expr {$start + 1}] $lines "  END"]
if {$start < 0 || $end < 0} { abstract_stop "no obstructions in the written view" }
set kept {}
set keep 1
foreach line [lrange $lines $start+1 $end-1] {
    if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} { abstract_stop "the written view obstructs an unknown layer $layer" }
        set routing [expr {[$tech_layer getType] eq "ROUTING"}]
        if {$routing && $layer ni $routing_layers} {
            abstract_stop "the written view obstructs $layer, above the supply pins"
        }
        set keep [expr {!$routing}]
    } elseif {![regexp {^\s*RECT\s} $line]} {
        abstract_stop "unexpected line in the written obstructions: $line"
    }
    if {$keep} { lappend kept $line }
}
set lines [concat [lrange $lines 0 $start] $kept $obstruction_lines [lrange $lines $end end]]
set channel [open $lef_path w]
puts -nonewline $channel [join $lines "\n"]
close $channel
