source flow/scripts/load.tcl

# The outline and the signal pins come from a released abstract, so that the block stays a
# drop-in for it. The core keeps the flow's margin inside the die.
set outline_lef $env(FLOW_OUTLINE_LEF)
set lef [open $outline_lef]
set die_width ""
set pins {}
set pin ""
while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE {
            set die_width [lindex $words 1]
            set die_height [lindex $words 3]
        }
        PIN {
            set pin [lindex $words 1]
            set use SIGNAL
            set layer ""
            set rects {}
        }
        USE { set use [lindex $words 1] }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$pin ne ""} { lappend rects [list $layer {*}[lrange $words 1 4]] }
        }
        END {
            if {$pin ne "" && [lindex $words 1] eq $pin} {
                if {$use eq "SIGNAL"} { dict set pins $pin $rects }
                set pin ""
            }
        }
    }
}
close $lef
if {$die_width eq "" || ![dict size $pins]} {
    error "floorplan: no outline or no signal pins in $outline_lef"
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height + 1e-6) * $row_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# utilization that the outline gives the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# each signal pin exactly where the abstract has it
suppress_message PPL 70
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins $name]} {
        error "floorplan: port $name has no pin in $outline_lef"
    }
    set rects [dict get $pins $name]
    if {[llength $rects] != 1} {
        error "floorplan: port $name has [llength $rects] shapes in $outline_lef, one expected"
    }
    lassign [lindex $rects 0] layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    dict unset pins $name
}
if {[dict size $pins]} {
    error "floorplan: pins of $outline_lef with no port: [join [dict keys $pins] {, }]"
}

save_stage
