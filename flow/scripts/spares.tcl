source flow/scripts/load.tcl
set spare_hclk_from_registers 0
source $env(SPARE_SETTINGS)

set db [ord::get_db]
proc microns {value} { expr {round($value * $::dbu)} }
proc um {value} { expr {$value / double($::dbu)} }

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

if {$spare_hclk_from_registers} {
    # The design is placed once, without timing, to learn where its hclk registers land, and
    # is unplaced again before any group is added.
    set start {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} { lappend start $inst [$inst getPlacementStatus] [$inst getLocation] }
    }
    global_placement -density $place_density

    # hclk registers by clock
    set hclk_registers {}
    set report [open $env(FLOW_REPORTS)/hclk_registers.txt w]
    puts $report "register x y"
    foreach cell [all_registers -cells -clock hclk -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend hclk_registers [list $x $y]
        puts $report [format "%s %.3f %.3f" [$inst getName] [um $x] [um $y]]
    }
    close $report
    if {![llength $hclk_registers]} { error "spares: no register on hclk" }
    puts "spares: [llength $hclk_registers] hclk registers"

    foreach {inst status location} $start {
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
    }

    # groups within the given distance of an hclk register carry the hclk row
    set hclk_regions [lmap position $hclk_registers { concat $position $position }]
    set hclk_reach [microns $spare_hclk_distance]
} else {
    # hclk spares cover the register column and the register block, where placement puts the
    # hclk registers
    set hclk_regions [list [list [expr {$core_x1 - [microns $regs_column]}] $core_y0 $core_x1 $core_y1]]
    foreach region $spare_hclk_blocks {
        lappend hclk_regions [lmap value $region { microns $value }]
    }
    set hclk_reach [expr {[microns $spare_pitch] / 2}]
}
proc hclk_distance {x y} {
    set best ""
    foreach region $::hclk_regions {
        lassign $region x0 y0 x1 y1
        set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

# rows from south to north, each with the spans of its pieces between the macros
set pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set rows {}
foreach y [lsort -integer [dict keys $pieces]] {
    set spans [lsort -integer -index 0 [dict get $pieces $y]]
    lassign [lindex $spans 0] - - top orient
    lappend rows [list $y $top [lmap span $spans { lrange $span 0 1 }] $orient]
}
set row_count [llength $rows]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Spares keep off the macros with their halos and the pin keepouts, and off the taps.
set hard {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo [microns $macro_halo]
        lappend hard [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set blocked $hard
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# free spans of a row outside the given rectangles
proc free_spans {index rectangles} {
    lassign [lindex $::rows $index] y0 y1 spans
    foreach rect $rectangles {
        lassign $rect rx0 ry0 rx1 ry1
        if {$ry1 <= $y0 || $ry0 >= $y1} continue
        set next {}
        foreach span $spans {
            lassign $span a b
            if {$rx1 <= $a || $rx0 >= $b} {
                lappend next $span
                continue
            }
            if {$rx0 > $a} { lappend next [list $a $rx0] }
            if {$rx1 < $b} { lappend next [list $rx1 $b] }
        }
        set spans $next
    }
    return $spans
}
set free {}
set core_sites {}
for {set i 0} {$i < $row_count} {incr i} {
    lappend free [free_spans $i $blocked]
    lappend core_sites [free_spans $i $hard]
}

# masters and widths of the group's rows
proc master_of {name} {
    if {![string match *_ASAP7_* $name]} { set name ${name}_ASAP7_75t_$::spare_flavour }
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    return $master
}
proc row_width {cells} {
    set width 0
    foreach {type name pins} $cells { incr width [[master_of $name] getWidth] }
    return $width
}

# lowest cost place for a group of the given rows near a point: rows from index, left edge
proc find_place {x y cells_by_row} {
    set count [llength $cells_by_row]
    set width 0
    foreach cells $cells_by_row {
        set width [expr {max($width, [row_width $cells])}]
    }
    set best ""
    set target_row [expr {int(($y - $::core_y0) / $::row_height)}]
    for {set offset 0} {$offset < 80} {incr offset} {
        foreach index [list [expr {$target_row - $offset}] [expr {$target_row + $offset}]] {
            if {$index < 0 || $index + $count > $::row_count} continue
            set spans [lindex $::free $index]
            for {set k 1} {$k < $count} {incr k} {
                set spans [intersect $spans [lindex $::free [expr {$index + $k}]]]
            }
            set centre_y [expr {[lindex $::rows $index 0] + $count * $::row_height / 2}]
            foreach span $spans {
                lassign $span a b
                if {$b - $a < $width} continue
                set left [expr {min(max($x - $width / 2, $a), $b - $width)}]
                set left [expr {$left - ($left - $::core_x0) % $::site_width}]
                if {$left < $a} { incr left $::site_width }
                if {$left + $width > $b} continue
                set cost [expr {abs($left + $width / 2 - $x) + abs($centre_y - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $index $left $width]
                }
            }
        }
        if {$best ne "" && [lindex $best 0] < $offset * $::row_height} break
    }
    return $best
}
proc intersect {first second} {
    set result {}
    foreach one $first {
        foreach two $second {
            set a [expr {max([lindex $one 0], [lindex $two 0])}]
            set b [expr {min([lindex $one 1], [lindex $two 1])}]
            if {$b > $a} { lappend result [list $a $b] }
        }
    }
    return $result
}

# nets that every group uses
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_nets [dict create mclk [[$block findBTerm mclk] getNet] hclk [[$block findBTerm hclk] getNet]]
dict for {clock net} $clock_nets {
    if {$net eq "NULL"} { error "spares: $clock drives nothing" }
}
if {$scan_enable eq "NULL"} { error "spares: scan_en drives nothing" }

# a group: tie cells, gates with tied inputs, flops behind the group's clock gate
set groups {}
set positions {}
proc add_group {x y} {
    set number [llength $::groups]
    set name [format "spare_g%03d" $number]
    set cells_by_row $::spare_rows
    set hclk_group [expr {[hclk_distance $x $y] <= $::hclk_reach}]
    if {$hclk_group} { lappend cells_by_row $::spare_hclk_row }

    # the group's own rows, or narrower stacks of the same cells for gaps between macros
    set place ""
    foreach shape [list $cells_by_row {*}[lmap width $::spare_narrow { pack [concat {*}$cells_by_row] [microns $width] }]] {
        set found [find_place $x $y $shape]
        if {$found ne "" && ($place eq "" || [lindex $found 0] < [lindex $place 0])} {
            set place $found
            set cells_by_row $shape
        }
    }
    if {$place eq ""} { error "spares: no room for $name near [um $x] [um $y]" }
    lassign $place cost index left width

    set block $::block
    set low [odb::dbNet_create $block ${name}_lo]
    set high [odb::dbNet_create $block ${name}_hi]
    set gated [dict create mclk [odb::dbNet_create $block ${name}_gclk]]
    if {$hclk_group} { dict set gated hclk [odb::dbNet_create $block ${name}_hgclk] }
    set enable [expr {$::spare_gate_enable eq "high" ? $high : $low}]

    foreach cells $cells_by_row {
        set row [lindex $::rows $index]
        set x_at [expr {$left + ($width - [row_width $cells]) / 2}]
        set x_at [expr {$x_at - ($x_at - $::core_x0) % $::site_width}]
        foreach {type master_name pins} $cells {
            set master [master_of $master_name]
            set inst [odb::dbInst_create $block $master ${name}_$type]
            $inst setOrient [lindex $row 3]
            $inst setLocation $x_at [lindex $row 0]
            $inst setPlacementStatus FIRM
            set clock [expr {[string match h* $type] ? "hclk" : "mclk"}]
            foreach pin $pins { [$inst findITerm $pin] connect $low }
            switch -glob -- $master_name {
                TIELO* { [$inst findITerm L] connect $low }
                TIEHI* { [$inst findITerm H] connect $high }
                ICG* {
                    [$inst findITerm ENA] connect $enable
                    [$inst findITerm SE] connect $::scan_enable
                    [$inst findITerm CLK] connect [dict get $::clock_nets $clock]
                    [$inst findITerm GCLK] connect [dict get $gated $clock]
                }
                SDFH* {
                    [$inst findITerm SE] connect $::scan_enable
                    [$inst findITerm CLK] connect [dict get $gated $clock]
                }
            }
            lassign [$inst getLocation] cx cy
            dict lappend ::positions [string trimright $type 01] \
                [list [expr {$cx + [$master getWidth] / 2}] [expr {$cy + $::row_height / 2}]]
            set x_at [expr {$x_at + [$master getWidth]}]
        }
        lset ::free $index [subtract [lindex $::free $index] $left [expr {$left + $width}]]
        incr index
    }
    lappend ::groups [list $name [expr {$hclk_group ? "hclk" : "mclk"}] [um [expr {$left + $width / 2}]] \
        [um [lindex $::rows [expr {$index - [llength $cells_by_row]}] 0]]]
}
# cells in rows no wider than the given width
proc pack {cells width} {
    set rows {}
    set row {}
    set used 0
    foreach {type name pins} $cells {
        set cell_width [[master_of $name] getWidth]
        if {[llength $row] && $used + $cell_width > $width} {
            lappend rows $row
            set row {}
            set used 0
        }
        lappend row $type $name $pins
        incr used $cell_width
    }
    if {[llength $row]} { lappend rows $row }
    return $rows
}
proc subtract {spans a b} {
    set result {}
    foreach span $spans {
        lassign $span x0 x1
        if {$b <= $x0 || $a >= $x1} { lappend result $span; continue }
        if {$a > $x0} { lappend result [list $x0 $a] }
        if {$b < $x1} { lappend result [list $b $x1] }
    }
    return $result
}

# Staggered lattice over the core, with rows on its south and north edges and points on its
# west and east edges, skipping points under macros
set pitch [microns $spare_pitch]
set rows_y [expr {int(ceil(double($core_y1 - $core_y0) / $pitch))}]
set columns_x [expr {int(ceil(double($core_x1 - $core_x0) / $pitch))}]
for {set j 0} {$j <= $rows_y} {incr j} {
    set y [expr {$core_y0 + round(double($core_y1 - $core_y0) * $j / $rows_y)}]
    for {set k [expr {$j % 2}]} {$k <= $columns_x} {incr k 2} {
        set x [expr {$core_x0 + round(double($core_x1 - $core_x0) * $k / $columns_x)}]
        set inside 0
        foreach rect $hard {
            lassign $rect rx0 ry0 rx1 ry1
            if {$x > $rx0 && $x < $rx1 && $y > $ry0 && $y < $ry1} { set inside 1; break }
        }
        if {!$inside} { add_group $x $y }
    }
}
puts "spares: [llength $groups] groups on the lattice"

# Manhattan reach of each type over sampled core sites, the hclk types over the hclk regions
# or at the hclk registers: each row's distance to the nearest spare by two sweeps along the
# samples
proc worst_site {} {
    set step [microns $::spare_sample]
    set count [expr {int(($::core_x1 - $::core_x0) / $step)}]
    set far [expr {$::core_x1 - $::core_x0 + $::core_y1 - $::core_y0}]
    set worst [list 0 "" 0 0]
    for {set i 0} {$i < $::row_count} {incr i} {
        set y [expr {[lindex $::rows $i 0] + $::row_height / 2}]
        set samples {}
        foreach span [lindex $::core_sites $i] {
            lassign $span a b
            for {set k [expr {max(0, int(($a - $::core_x0) / $step))}]} {$k < $count} {incr k} {
                set x [expr {$::core_x0 + $k * $step + $step / 2}]
                if {$x >= $b} break
                if {$x > $a} { lappend samples $k }
            }
        }
        if {![llength $samples]} continue
        dict for {type positions} $::positions {
            if {$::spare_hclk_from_registers && [string match h* $type]} continue
            set distance [lrepeat $count $far]
            foreach position $positions {
                lassign $position px py
                set k [expr {min($count - 1, max(0, int(($px - $::core_x0) / $step)))}]
                set value [expr {abs($py - $y) + abs($::core_x0 + $k * $step + $step / 2 - $px)}]
                if {$value < [lindex $distance $k]} { lset distance $k $value }
            }
            for {set k 1} {$k < $count} {incr k} {
                set value [expr {[lindex $distance [expr {$k - 1}]] + $step}]
                if {$value < [lindex $distance $k]} { lset distance $k $value }
            }
            for {set k [expr {$count - 2}]} {$k >= 0} {incr k -1} {
                set value [expr {[lindex $distance [expr {$k + 1}]] + $step}]
                if {$value < [lindex $distance $k]} { lset distance $k $value }
            }
            foreach k $samples {
                set x [expr {$::core_x0 + $k * $step + $step / 2}]
                if {[string match h* $type] && [hclk_distance $x $y] > 0} continue
                if {[lindex $distance $k] > [lindex $worst 0]} {
                    set worst [list [lindex $distance $k] $type $x $y]
                }
            }
        }
    }

    if {$::spare_hclk_from_registers} {
        foreach type [lsort -unique [lmap {type name pins} $::spare_hclk_row { string trimright $type 01 }]] {
            set positions [expr {[dict exists $::positions $type] ? [dict get $::positions $type] : {}}]
            foreach register $::hclk_registers {
                lassign $register x y
                set nearest $far
                foreach position $positions {
                    lassign $position px py
                    set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
                }
                if {$nearest > [lindex $worst 0]} { set worst [list $nearest $type $x $y] }
            }
        }
    }
    return $worst
}

# more groups where a site is out of reach, nearest that site
set limit [microns [expr {$spare_reach - $spare_margin}]]
for {set round 0} {$round < 60} {incr round} {
    lassign [worst_site] distance type x y
    puts [format "spares: worst reach %.2f um (%s at %.2f %.2f)" [um $distance] $type [um $x] [um $y]]
    if {$distance <= $limit} break
    add_group $x $y
}
if {$distance > $limit} {
    error [format "spares: reach %.2f um after %d groups" [um $distance] [llength $groups]]
}

# count and area
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    incr cells
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "spares: %d groups, %d cells, %.1f um2, worst reach %.2f um" [llength $groups] $cells $area [um $distance]]
set fh [open $env(FLOW_REPORTS)/spares.txt w]
puts $fh "group clock x y"
foreach group $groups { puts $fh [join $group " "] }
close $fh

global_connect
save_stage
write_verilog $env(FLOW_DIR)/$env(FLOW_STAGE).v
