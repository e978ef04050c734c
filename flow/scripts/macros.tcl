source flow/scripts/load.tcl

proc microns {value} { expr {round($value * $::dbu)} }
proc snap {value grid} { expr {floor($value / $grid + 0.5) * $grid} }

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set lane_x0 [expr {$core_x0 + $history_column}]
set lane_x1 [expr {$core_x1 - $regs_column}]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

# dfi_rddata bits that reach a pin within a few cells upstream
proc dfi_bits_behind {iterm} {
    set bits {}
    set frontier [list [$iterm getNet]]
    set seen {}
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[regexp {^dfi_rddata\[(\d+)\]$} [$bterm getName] -> bit]} { lappend bits $bit }
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set frontier $next
    }
    return $bits
}

# place one macro with its pin edge (the master's west edge) facing east or west
proc place_macro_at {inst x y pins_face} {
    set orient [expr {$pins_face eq "west" ? "R0" : "MY"}]
    $inst setOrient $orient
    $inst setLocation [microns $x] [microns $y]
    $inst setPlacementStatus FIRM

    set box [$inst getBBox]
    set halo [microns $::macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo

    # the pin side stays free of logic in global placement; buffers may use it later
    set keepout [microns $::macro_pin_keepout]
    if {$pins_face eq "west"} {
        set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set blockage [odb::dbBlockage_create [ord::get_db_block] [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]]
    }
    $blockage setSoft
}

# retry buffer: each macro under the dfi bits that it stores, in back-to-back pairs
set retry {}
foreach inst [macros_of fakeregfile_64x64] {
    set bits {}
    foreach iterm [$inst getITerms] {
        if {[string match wdata_in* [[$iterm getMTerm] getName]]} {
            lappend bits {*}[dfi_bits_behind $iterm]
        }
    }
    if {![llength $bits]} {
        error "macros: no dfi_rddata bit reaches the write data of [$inst getName]"
    }
    set bits [lsort -integer $bits]
    lappend retry [list [lindex $bits [expr {[llength $bits] / 2}]] $inst]
}
set retry [lsort -integer -index 0 $retry]
if {[llength $retry] % 2} {
    error "macros: [llength $retry] retry macros do not form pairs"
}
set retry_y [expr {ceil(($core_y0 + $ingress_band) / $macro_y_grid) * $macro_y_grid}]
foreach {left right} $retry {
    lassign $left left_bit left_inst
    lassign $right right_bit right_inst
    set middle [expr {($left_bit + $right_bit + 1) / 2.0}]
    set centre [snap [expr {$lane_x0 + $middle / 640.0 * ($lane_x1 - $lane_x0)}] 0.054]
    set width [expr {[[$left_inst getMaster] getWidth] / double($dbu)}]
    place_macro_at $left_inst [expr {$centre - $width}] $retry_y west
    place_macro_at $right_inst $centre $retry_y east
    puts [format "macros: %s (bit %d) and %s (bit %d) back to back at x %.3f" \
        [$left_inst getName] $left_bit [$right_inst getName] $right_bit $centre]
}

# history tables: two rows of four in the west column, pins east
set history [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macros_of fakeram7_256x32]]
if {[llength $history] != 8} {
    error "macros: expected 8 history tables, found [llength $history]"
}
set pitch [expr {$history_column / 4.0}]
set height [expr {[[[lindex $history 0] getMaster] getHeight] / double($dbu)}]
set rows [list $core_y0 [expr {floor(($core_y1 - $height) / $macro_y_grid) * $macro_y_grid}]]
foreach inst $history index {0 1 2 3 4 5 6 7} {
    set x [snap [expr {$core_x0 + ($index % 4) * $pitch}] 0.054]
    place_macro_at $inst $x [lindex $rows [expr {$index / 4}]] east
}

save_stage
