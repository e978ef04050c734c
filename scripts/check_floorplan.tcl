# run by the layout tool from flow/flow.mk (flow-ci), with FLOW_INPUT the placed database
source flow/scripts/load.tcl
source flow/scripts/scan_lib.tcl

set faults 0
proc fault {text} {
    puts "check_floorplan: FAULT $text"
    incr ::faults
}
proc um {value} { expr {$value / double($::dbu)} }

# settings against the targets
if {$core_utilization != 0.46} { fault "starting utilization is $core_utilization, not 0.46" }
if {$core_aspect != 2.2} { fault "aspect ratio is $core_aspect, not 2.2" }
if {[lindex [split $signal_layers -] end] ne "M7" || [lindex [split $clock_layers -] end] ne "M7"} {
    fault "signal layers $signal_layers and clock layers $clock_layers do not end at M7"
}
if {$supply_pin_layer ne "M9"} { fault "supply pins on $supply_pin_layer, not M9" }

# outline and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 2.2) > 0.05} { fault [format "core is %.1f x %.1f um, aspect %.2f" $core_width $core_height $aspect] }
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
    if {![$inst isPlaced]} { fault "[$inst getName] is not placed" }
}
set utilization [expr {$used / ($core_width * $core_height)}]
puts [format "check_floorplan: core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height [expr {100 * $utilization}]]
if {$utilization < 0.45 || $utilization > 0.65} { fault [format "utilization %.1f%% outside 45 to 65%%" [expr {100 * $utilization}]] }

# macros: count, inside the core, orientation, halos and pin-side keep-outs
set retry {}
set history {}
foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {$name in $env(FLOW_WITHDRAWN_MACROS)} { fault "[$inst getName] is a withdrawn $name" }
    if {$name eq "fakeregfile_64x64"} { lappend retry $inst }
    if {$name eq "fakeram7_256x32"} { lappend history $inst }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "[$inst getName] leaves the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "[$inst getName] is not fixed" }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < $macro_halo || [um [$halo xMax]] < $macro_halo} {
        fault "[$inst getName] has no halo of $macro_halo um"
    }
    switch [$inst getOrient] {
        R0 { set pin_side west }
        MY { set pin_side east }
        default { fault "[$inst getName] is in orientation [$inst getOrient]"; continue }
    }
    set found 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set area [$blockage getBBox]
        if {$pin_side eq "west" && [$area xMax] == [$box xMin] && [um [$area dx]] >= $macro_pin_keepout} { set found 1 }
        if {$pin_side eq "east" && [$area xMin] == [$box xMax] && [um [$area dx]] >= $macro_pin_keepout} { set found 1 }
    }
    if {!$found} { fault "[$inst getName] has no keep-out on its $pin_side pin side" }
}
if {[llength $retry] != 10} { fault "[llength $retry] retry macros, not 10" }
if {[llength $history] != 8} { fault "[llength $history] history macros, not 8" }
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            fault "[$a getName] overlaps [$b getName]"
        }
    }
}

# retry macros in back-to-back pairs, pins facing the channels, above the ingress band
set retry [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $retry]
foreach {left right} $retry {
    if {[$left getOrient] ne "R0" || [$right getOrient] ne "MY" || [[$left getBBox] xMax] != [[$right getBBox] xMin]} {
        fault "[$left getName] and [$right getName] are not back to back with pins outward"
    }
    if {[um [expr {[[$left getBBox] yMin] - [$core yMin]}]] < 14.0} { fault "[$left getName] leaves an ingress band under 14 um" }
}
foreach inst $history {
    if {[um [expr {[[$inst getBBox] xMax] - [$core xMin]}]] > $history_column} { fault "[$inst getName] is outside the west column" }
    if {[$inst getOrient] ne "MY"} { fault "[$inst getName] does not face its pins east" }
}

# no standard cell in a macro's halo
set keepouts {}
foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$macro getName]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 name
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            if {!$intruders} { fault "[$inst getName] lies in the halo of $name" }
            incr intruders
        }
    }
}
if {$intruders > 1} { fault "$intruders cells lie in macro halos" }

# pin sides
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] == [$die yMin]} { set side south
    } elseif {[$box yMax] == [$die yMax]} { set side north
    } elseif {[$box xMin] == [$die xMin]} { set side west
    } elseif {[$box xMax] == [$die xMax]} { set side east
    } else { set side none }
    switch -glob $name {
        dfi_* - mclk - mrst_n { set want south }
        rr_* { set want north }
        lk_* { set want west }
        default { set want east }
    }
    if {$side ne $want} { fault "pin $name is on the $side edge, not $want" }
    dict set pin_x $name $x
}
for {set bit 1} {$bit < 640} {incr bit} {
    if {[dict get $pin_x "dfi_rddata\[$bit\]"] <= [dict get $pin_x "dfi_rddata\[[expr {$bit - 1}]\]"]} {
        fault "dfi_rddata\[$bit\] is not east of bit [expr {$bit - 1}]"
        break
    }
}
set lane_x0 [expr {[$core xMin] + $history_column * $dbu}]
set lane_step [expr {([$core xMax] - $regs_column * $dbu - $lane_x0) / 4.0}]
for {set bit 0} {$bit < 512} {incr bit} {
    set lane [expr {int(([dict get $pin_x "rr_data\[$bit\]"] - $lane_x0) / $lane_step)}]
    if {$lane != $bit / 128} {
        fault "rr_data\[$bit\] is above lane $lane, not lane [expr {$bit / 128}]"
        break
    }
}

# supply grid on m8 and m9, block supply pins on m9
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fault "no $net_name net"; continue }
    set layers {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} { dict set layers [[$wire getTechLayer] getName] 1 }
        }
    }
    foreach layer {M8 M9} {
        if {![dict exists $layers $layer]} { fault "$net_name has no $layer straps" }
    }
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { dict set pins [[$box getTechLayer] getName] 1 }
        }
    }
    if {[dict keys $pins] ne "M9"} { fault "$net_name pins are on [dict keys $pins], not M9" }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fault "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# scan chains, traced from scan_in through buffers to scan_out
proc loads_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $iterm }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend found {*}[loads_behind [$output getNet]] }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    return $found
}
set chain_clocks [list {*}[lrepeat 15 mclk] hclk]
set on_chain {}
for {set k 0} {$k < 16} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    while {1} {
        if {$net eq "NULL"} { fault "chain $k is broken after $length flops"; break }
        set next [loads_behind $net]
        if {[llength $next] != 1} { fault "chain $k forks or ends after $length flops"; break }
        set next [lindex $next 0]
        if {[string match *dbBTerm* $next]} {
            if {[$next getName] ne "scan_out\[$k\]"} { fault "chain $k ends at [$next getName]" }
            break
        }
        set inst [$next getInst]
        if {[dict exists $on_chain $inst]} { fault "chain $k loops at [$inst getName]"; break }
        dict set on_chain $inst $k
        dict set clocks [clock_source [$inst findITerm CLK]] 1
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {[dict keys $clocks] ne [list [lindex $chain_clocks $k]]} {
        fault "chain $k runs on [dict keys $clocks], not [lindex $chain_clocks $k]"
    }
    if {$last ne "" && [is_sync_first_stage $last]} { fault "chain $k ends on [$last getName]" }
    puts "check_floorplan: chain $k [lindex $chain_clocks $k] $length flops"
}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $on_chain $inst]} {
        fault "[$inst getName] is on no chain"
        break
    }
}
set plain [lmap inst [$block getInsts] { if {[regexp {^DFF} [[$inst getMaster] getName]]} { $inst getName } else continue }]
if {[llength $plain]} { fault "[llength $plain] flops have no scan, such as [lindex $plain 0]" }

if {$faults} {
    puts "check_floorplan: FAIL, $faults faults"
    exit 1
}
puts "check_floorplan: PASS"
