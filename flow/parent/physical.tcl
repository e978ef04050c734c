set report_dir $::env(PARENT_DIR)
set top $::env(DESIGN_TOP)

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(PARENT_LEF)

set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $top]
if {$master eq "NULL"} {
    error "parent: no macro $top in $::env(PARENT_LEF)"
}
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}
proc rect_of {box {dx 0} {dy 0}} {
    list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
}
proc rect_um {rect} {
    return "([join [lmap value $rect { um $value }] {, }])"
}
proc rects_overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
          && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc rects_touch {a b} {
    expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2]
          && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

# die and block
set margin [expr {round($::env(PARENT_MARGIN) * $dbu)}]
set block_width [$master getWidth]
set block_height [$master getHeight]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]

set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip ${top}_parent]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
$block setCoreArea [odb::new_Rect 0 0 $die_width $die_height]
set inst [odb::dbInst_create $block $master u_block]
$inst setOrient R0
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM
puts "parent: die [um $die_width] x [um $die_height] um, block at ([um $margin], [um $margin]) R0"

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ports on the edges of the interface
proc interface_edge {name} {
    switch -glob -- $name {
        dfi_rddata* - mclk - mrst_n { return south }
        rr_* { return north }
        lk_* { return west }
        ahb_* - irq - hclk - hrst_n - scan_* { return east }
    }
    return ""
}
proc touched_edges {rect} {
    lassign $rect x0 y0 x1 y1
    set edges {}
    if {$y0 == 0} { lappend edges south }
    if {$y1 == $::block_height} { lappend edges north }
    if {$x0 == 0} { lappend edges west }
    if {$x1 == $::block_width} { lappend edges east }
    return $edges
}

set off_edge {}
set terminals {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set edge [interface_edge $name]
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    set rect [rect_of [lindex $boxes 0]]
    if {$edge eq "" || [llength $boxes] != 1 || $edge ni [touched_edges $rect]} {
        lappend off_edge "$name: interface edge '$edge', [llength $boxes] shapes, pin on '[touched_edges $rect]'"
        if {$edge eq ""} continue
    }

    # the port sits on the die edge, level with the pin and on its layer
    set layer [[lindex $boxes 0] getTechLayer]
    lassign [rect_of [lindex $boxes 0] $margin $margin] x0 y0 x1 y1
    set pin_rect [list $x0 $y0 $x1 $y1]
    switch $edge {
        south { set y1 [expr {$y1 - $y0}]; set y0 0 }
        north { set y0 [expr {$die_height - ($y1 - $y0)}]; set y1 $die_height }
        west { set x1 [expr {$x1 - $x0}]; set x0 0 }
        east { set x0 [expr {$die_width - ($x1 - $x0)}]; set x1 $die_width }
    }

    set net [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [$mterm getIoType]
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    [$inst findITerm $name] connect $net
    dict set terminals $name [list [list [$layer getName] [list $x0 $y0 $x1 $y1]] [list [$layer getName] $pin_rect]]
}
puts "parent: [dict size $terminals] signal ports, [llength $off_edge] block pins off their interface edge"

# supplies
foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block straps, from its supply pins
set strap_layer [$tech findLayer M9]
set block_straps {}
foreach name {VDD VSS} {
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $strap_layer} {
                error "parent: $name has a pin shape on [[$box getTechLayer] getName], the grid expects M9 only"
            }
            lappend block_straps [list $name [rect_of $box]]
        }
    }
}
set block_straps [lsort -integer -index {1 0} $block_straps]
set strap_width [expr {[lindex $block_straps 0 1 2] - [lindex $block_straps 0 1 0]}]
set strap_gap [expr {[lindex $block_straps 1 1 0] - [lindex $block_straps 0 1 2]}]
set strap_pitch [expr {[lindex $block_straps 2 1 0] - [lindex $block_straps 0 1 0]}]
set first_net [lindex $block_straps 0 0]
puts "parent: block straps on M9 [um $strap_width] um wide, $first_net first at [um [lindex $block_straps 0 1 0]] um,\
    [um $strap_gap] um between nets, [um $strap_pitch] um pitch, [llength $block_straps] in all"

# The parent's M9 straps lie on the block's own, so that each overlaps a supply pin of its
# net, and run on into the margins. pdngen keeps a core grid clear of every block instance,
# and a macro grid's straps end at the instance outline, where they are removed as floating.
# The straps are therefore drawn here, and pdngen adds only the vias to the M8 ties.
proc add_strap {net layer rect} {
    set swire [lindex [$net getSWires] 0]
    if {$swire eq ""} {
        set swire [odb::dbSWire_create $net ROUTED]
    }
    odb::dbSBox_create $swire [$::tech findLayer $layer] {*}$rect STRIPE
}

# A strap crosses the block only where no M9 obstruction of the block comes closer than the
# spacing of a strap that wide over that length. Elsewhere it stops in the margins.
set strap_space [$strap_layer getSpacing $strap_width $block_height]
set strap_obstructions {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $strap_layer} {
        lappend strap_obstructions [rect_of $box]
    }
}
set blocked_straps {}
foreach strap $block_straps {
    lassign $strap name rect
    lassign $rect x0 - x1 -
    set column [list [expr {$x0 - $strap_space}] 0 [expr {$x1 + $strap_space}] $block_height]
    set free 1
    foreach obstruction $strap_obstructions {
        if {[rects_overlap $column $obstruction]} {
            set free 0
            break
        }
    }
    set net [$block findNet $name]
    set x0 [expr {$x0 + $margin}]
    set x1 [expr {$x1 + $margin}]
    if {$free} {
        add_strap $net M9 [list $x0 0 $x1 $die_height]
    } else {
        lappend blocked_straps $strap
        add_strap $net M9 [list $x0 0 $x1 [expr {$margin - $strap_space}]]
        add_strap $net M9 [list $x0 [expr {$margin + $block_height + $strap_space}] $x1 $die_height]
    }
}
puts "parent: [llength $blocked_straps] block straps with an M9 obstruction within [um $strap_space] um"

# ties on M8, one pair in the south margin and one in the north
set tie_y [expr {($margin - 2 * $strap_width - $strap_gap) / 2}]
foreach base [list 0 [expr {$margin + $block_height}]] {
    set y [expr {$base + $tie_y}]
    foreach name [expr {$first_net eq "VSS" ? {VSS VDD} : {VDD VSS}}] {
        add_strap [$block findNet $name] M8 [list 0 $y $die_width [expr {$y + $strap_width}]]
        set y [expr {$y + $strap_width + $strap_gap}]
    }
}

define_pdn_grid -name parent -existing
add_pdn_connect -grid parent -layers {M8 M9} -cut_pitch 0.114
pdngen

# every block supply pin overlapped by a parent shape of its net
set grid_shapes {VDD {} VSS {}}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            dict lappend grid_shapes $name [list [[$sbox getTechLayer] getName] [rect_of $sbox]]
        }
    }
}
set supply_open {}
foreach strap $block_straps {
    lassign $strap name rect
    set pin [lmap value $rect { expr {$value + $margin} }]
    set joined 0
    foreach shape [dict get $grid_shapes $name] {
        if {[lindex $shape 0] eq "M9" && [rects_overlap [lindex $shape 1] $pin]} {
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend supply_open "$name M9 [rect_um $pin]"
    }
}

# nothing else of the parent's grid over the block
set block_rect [list $margin $margin [expr {$margin + $block_width}] [expr {$margin + $block_height}]]
set foreign {}
dict for {name shapes} $grid_shapes {
    foreach shape $shapes {
        lassign $shape layer rect
        if {![rects_overlap $rect $block_rect]} continue
        set on_strap 0
        foreach strap $block_straps {
            lassign $strap strap_net strap_rect
            if {$strap_net eq $name && $layer eq "M9"
                && [lindex $rect 0] == [lindex $strap_rect 0] + $margin
                && [lindex $rect 2] == [lindex $strap_rect 2] + $margin} {
                set on_strap 1
                break
            }
        }
        if {!$on_strap} {
            lappend foreign "$name $layer [rect_um $rect]"
        }
    }
}
puts "parent: [llength $supply_open] of [llength $block_straps] block supply pins unconnected,\
    [llength $foreign] grid shapes over the block off its straps"

# signal routing
set_routing_layers -signal M2-M7
file delete -force $report_dir/route_drc.rpt
set routed 0
if {[catch {global_route} message]} {
    puts "parent: global routing stopped: $message"
} elseif {[catch {detailed_route -output_drc $report_dir/route_drc.rpt} message]} {
    puts "parent: detailed routing stopped: $message"
} else {
    set routed 1
}

set violations "not routed"
if {$routed} {
    set category [$block findMarkerCategory DRC]
    set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
    set reported 0
    if {[file exists $report_dir/route_drc.rpt]} {
        set file [open $report_dir/route_drc.rpt]
        set reported [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    if {$reported != $markers} {
        error "parent: the router's report lists $reported violations and the database $markers"
    }
    set violations $markers
}

# Each net's wire, by metal and vias alone, must join its port and its block pin. A pin
# that no wire touches is unreached; a net whose wire does not join both is open.
proc wire_nodes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set nodes {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            lappend nodes [list [list [[$shape getTechLayer] getName] [rect_of $shape]]]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set bbox [$via getBBox]
        set dx [expr {[$shape xMin] - [$bbox xMin]}]
        set dy [expr {[$shape yMin] - [$bbox yMin]}]
        lappend nodes [lmap box [$via getBoxes] { list [[$box getTechLayer] getName] [rect_of $box $dx $dy] }]
    }
    return $nodes
}
proc nodes_touch {a b} {
    foreach first $a {
        foreach second $b {
            if {[lindex $first 0] eq [lindex $second 0] && [rects_touch [lindex $first 1] [lindex $second 1]]} {
                return 1
            }
        }
    }
    return 0
}
proc find_root {parents node} {
    while {[lindex $parents $node] != $node} {
        set node [lindex $parents $node]
    }
    return $node
}

# The router may lead a wire through an obstruction of the block to a pin inside it. A pin
# reached so counts as unreached, since the abstract forbids that metal.
set keepouts {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    set space [$layer getSpacing]
    lassign [rect_of $box $margin $margin] x0 y0 x1 y1
    dict lappend keepouts [$layer getName] \
        [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
}
proc obstructed {nodes} {
    foreach node $nodes {
        foreach box $node {
            lassign $box layer rect
            if {![dict exists $::keepouts $layer]} continue
            foreach keepout [dict get $::keepouts $layer] {
                if {[rects_overlap $rect $keepout]} {
                    return "$layer [rect_um $rect]"
                }
            }
        }
    }
    return ""
}

set unreached {}
set open_nets {}
dict for {name ends} $terminals {
    set wire [wire_nodes [$block findNet $name]]
    set through [obstructed $wire]
    if {$through ne ""} {
        lappend unreached "pin $name through an obstruction: $through"
    }
    set nodes [concat [list [list [lindex $ends 0]] [list [lindex $ends 1]]] $wire]
    set parents {}
    for {set i 0} {$i < [llength $nodes]} {incr i} {
        lappend parents $i
    }
    for {set i 0} {$i < [llength $nodes]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $nodes]} {incr j} {
            if {[nodes_touch [lindex $nodes $i] [lindex $nodes $j]]} {
                lset parents [find_root $parents $j] [find_root $parents $i]
            }
        }
    }
    foreach end {0 1} kind {port pin} {
        set touched 0
        for {set i 2} {$i < [llength $nodes]} {incr i} {
            if {[nodes_touch [lindex $nodes $end] [lindex $nodes $i]]} {
                set touched 1
                break
            }
        }
        if {!$touched} {
            lappend unreached "$kind $name"
        }
    }
    if {[find_root $parents 0] != [find_root $parents 1]} {
        lappend open_nets $name
    }
}
puts "parent: [llength $unreached] pins unreached, [llength $open_nets] nets open, router violations: $violations"

write_def $report_dir/parent.def

set report [open $report_dir/physical.rpt w]
puts $report "signal nets: [dict size $terminals]"
puts $report "unreached pins: [llength $unreached]"
puts $report "open nets: [llength $open_nets]"
puts $report "router violations: $violations"
puts $report "supply pins: [llength $block_straps]"
puts $report "unconnected supply pins: [llength $supply_open]"
puts $report "grid shapes over the block off its straps: [llength $foreign]"
puts $report "pins off their interface edge: [llength $off_edge]"
foreach line $unreached { puts $report "unreached: $line" }
foreach line $open_nets { puts $report "open: $line" }
foreach line $supply_open { puts $report "unconnected supply: $line" }
foreach strap $blocked_straps { puts $report "obstructed strap: [lindex $strap 0] M9 [rect_um [lindex $strap 1]]" }
foreach line $foreign { puts $report "off strap: $line" }
foreach line $off_edge { puts $report "off edge: $line" }
close $report
