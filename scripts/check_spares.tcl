set hclk_report ""
if {[lindex $argv 0] eq "-hclk_registers"} {
    set argv [lassign $argv - hclk_report]
    set argc [llength $argv]
}
if {$argc < 6} {
    puts "usage: tclsh scripts/check_spares.tcl \[-hclk_registers hclk_registers.txt\] flow_settings.tcl spare_settings.tcl placed.def final.def tech.lef cell.lef... macro.lef..."
    exit 2
}
set lef_paths [lassign $argv flow_settings spare_settings placed_path final_path]

proc fail {reason} {
    puts "check_spares: FAIL, $reason"
    exit 1
}

# settings
set settings [interp create]
foreach path [list $flow_settings $spare_settings] {
    if {[catch {$settings eval [list source $path]} message]} { fail "cannot read $path: $message" }
}
foreach name {macro_halo regs_column spare_reach spare_hclk_blocks} {
    if {[catch {$settings eval [list set $name]} value]} { fail "no $name in $flow_settings or $spare_settings" }
    set $name $value
}
interp delete $settings

# Each type has the pattern of its name after spare_gNNN_ and the prefix of its master.
set spare_types {
    inv   {inv[0-9]+   INVx}
    buf   {buf[0-9]+   BUFx}
    nand2 {nand[0-9]+  NAND2x}
    nor2  {nor[0-9]+   NOR2x}
    aoi22 {aoi[0-9]+   AOI22x}
    oai22 {oai[0-9]+   OAI22x}
    xor2  {xor[0-9]+   XOR2x}
    flop  {flop[0-9]+  SDFHx}
    gate  {gate     ICGx}
    tielo {tielo    TIELOx}
    tiehi {tiehi    TIEHIx}
    hflop {hflop[0-9]+ SDFHx}
    hgate {hgate    ICGx}
}
set hclk_types {hflop hgate}

# masters and sites, in um, and the direction and use of each pin
set masters {}
set sites {}
set pins {}
foreach path $lef_paths {
    if {[catch {open $path} file]} { fail "cannot read $path" }
    set kind ""
    set pin ""
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {[^\s;]+} $line]
        switch -- [lindex $words 0] {
            PROPERTYDEFINITIONS {
                if {$kind eq ""} { lassign $words kind name }
            }
            MACRO - SITE {
                if {$kind eq ""} {
                    lassign $words kind name
                    set class ""
                    set size ""
                }
            }
            PIN {
                if {$kind eq "MACRO"} {
                    set pin [lindex $words 1]
                    dict set pins $name $pin {direction "" use ""}
                }
            }
            DIRECTION - USE {
                if {$kind eq "MACRO" && $pin ne ""} {
                    dict set pins $name $pin [string tolower [lindex $words 0]] [lindex $words 1]
                }
            }
            CLASS {
                if {$kind in {MACRO SITE} && $class eq ""} { set class [lindex $words 1] }
            }
            SIZE {
                if {$kind in {MACRO SITE} && $size eq ""} { set size [list [lindex $words 1] [lindex $words 3]] }
            }
            END {
                if {$pin ne "" && [lindex $words 1] eq $pin} {
                    set pin ""
                } elseif {$kind eq "PROPERTYDEFINITIONS" && [lindex $words 1] eq $kind} {
                    set kind ""
                } elseif {$kind ne "" && [lindex $words 1] eq $name} {
                    if {![string is double -strict [lindex $size 0]] || ![string is double -strict [lindex $size 1]]} {
                        fail "no SIZE for $kind $name in $path"
                    }
                    if {$kind eq "MACRO"} {
                        dict set masters $name [list $class {*}$size]
                    } else {
                        dict set sites $name $size
                    }
                    set kind ""
                }
            }
        }
    }
    close $file
}
if {![dict size $masters]} { fail "no MACRO in [join $lef_paths {, }]" }

proc read_def {path} {
    global masters
    if {[catch {open $path} file]} { fail "cannot read $path" }
    set dbu 0
    set rows {}
    set declared ""
    set count 0
    set section ""
    set statement ""
    set macros {}
    set spares {}
    set missing {}
    while {[gets $file line] >= 0} {
        if {$section eq "COMPONENTS"} {
            if {[regexp {^\s*END\s+COMPONENTS} $line]} {
                set section done
                break
            }
            append statement " " $line
            if {![string match *\; [string trimright $line]]} continue
            if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*);\s*$} $statement -> name master rest]} {
                fail "unparsed component in $path: [string range [string trim $statement] 0 80]"
            }
            set statement ""
            incr count
            if {![dict exists $masters $master]} {
                dict set missing $master 1
                continue
            }
            set block [expr {[lindex [dict get $masters $master] 0] eq "BLOCK"}]
            set spare [string match spare_g* $name]
            if {!$block && !$spare} continue
            set place ""
            if {[regexp {\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*([NSEWF]+)} $rest -> status x y orient]} {
                set place [list $status $x $y $orient]
            } elseif {![regexp {\+\s*UNPLACED} $rest] && [regexp {\+\s*(PLACED|FIXED|COVER)} $rest]} {
                fail "unparsed placement of $name in $path"
            }
            if {$block} { dict set macros $name [list $master {*}$place] }
            if {$spare} {
                if {[dict exists $spares $name]} { fail "$name twice in $path" }
                dict set spares $name [list $master {*}$place]
            }
            continue
        }

        set word [lindex [regexp -inline {^\s*(\S+)} $line] 1]
        switch -- $word {
            UNITS {
                if {![regexp {DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu]} { fail "unparsed UNITS in $path" }
            }
            ROW {
                if {![regexp {^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+[NSEWF]+(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;} \
                    $line -> site x y across up step_x step_y]} {
                    fail "unparsed ROW in $path: [string trim $line]"
                }
                if {$across eq ""} { lassign {1 1} across up }
                if {$step_x eq ""} { lassign {0 0} step_x step_y }
                lappend rows [list $site $x $y $across $up $step_x $step_y]
            }
            COMPONENTS {
                regexp {COMPONENTS\s+(\d+)} $line -> declared
                set section COMPONENTS
            }
        }
    }
    close $file

    if {!$dbu} { fail "no UNITS DISTANCE MICRONS in $path" }
    if {![llength $rows]} { fail "no ROW in $path" }
    if {$section eq ""} { fail "no COMPONENTS in $path" }
    if {$section ne "done"} { fail "COMPONENTS of $path end early" }
    if {$declared ne $count} { fail "$path declares $declared components and lists $count" }
    if {[dict size $missing]} { fail "masters of $path in no LEF: [join [lrange [dict keys $missing] 0 9] {, }]" }
    if {![dict size $spares]} { fail "no spare cells (spare_g*) in $path" }
    return [list $dbu $rows $macros $spares $count]
}

proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# outline of a placed master in dbu, turned for the quarter-turn orientations
proc outline {master orient dbu} {
    lassign [dict get $::masters $master] class width height
    set width [expr {round($width * $dbu)}]
    set height [expr {round($height * $dbu)}]
    if {$orient in {E W FE FW}} { return [list $height $width] }
    return [list $width $height]
}

# lattice points of a span of site centres within low to high
proc clip {span low high} {
    lassign $span first last step
    if {$low > $first} { set first [expr {$first + ceil(($low - $first) / $step) * $step}] }
    if {$high < $last} { set last [expr {$last - ceil(($last - $high) / $step) * $step}] }
    if {$first > $last} { return {} }
    return [list [list $first $last $step]]
}

# Worst distance over the spans of one row to the nearest of the positions, both sorted by x.
# Between two neighbouring spares in x the distance is the lower of a rising and a falling
# line, so its largest value on a span lies at a lattice point next to their crossing or at the
# span's ends.
proc row_worst {positions spans y} {
    set spare_x {}
    set prefix {}
    set best ""
    foreach position $positions {
        lassign $position position_x position_y
        lappend spare_x $position_x
        set value [expr {abs($y - $position_y) - $position_x}]
        if {$best eq "" || $value < $best} { set best $value }
        lappend prefix $best
    }
    set count [llength $spare_x]
    set suffix [lrepeat $count 0]
    set best ""
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        lassign [lindex $positions $i] position_x position_y
        set value [expr {abs($y - $position_y) + $position_x}]
        if {$best eq "" || $value < $best} { set best $value }
        lset suffix $i $best
    }

    set worst [list -1 0]
    set k -1
    foreach span $spans {
        lassign $span first last step
        while {$k + 1 < $count && [lindex $spare_x [expr {$k + 1}]] < $first} { incr k }
        while {1} {
            set from [expr {$k < 0 ? $first : max($first, [lindex $spare_x $k])}]
            set to [expr {$k + 1 >= $count ? $last : min($last, [lindex $spare_x [expr {$k + 1}]])}]
            set rising [lindex $prefix $k]
            set falling [lindex $suffix [expr {$k + 1}]]
            set low [expr {$first + ceil(($from - $first) / $step) * $step}]
            set high [expr {$first + floor(($to - $first) / $step) * $step}]
            if {$low <= $high} {
                if {$rising eq ""} {
                    set candidates [list $low]
                } elseif {$falling eq ""} {
                    set candidates [list $high]
                } else {
                    set crossing [expr {($falling - $rising) / 2.0}]
                    set below [expr {$first + floor(($crossing - $first) / $step) * $step}]
                    set candidates [list [expr {min($high, max($low, $below))}] [expr {min($high, max($low, $below + $step))}]]
                }
                foreach x $candidates {
                    if {$rising eq ""} {
                        set value [expr {$falling - $x}]
                    } elseif {$falling eq ""} {
                        set value [expr {$rising + $x}]
                    } else {
                        set value [expr {min($rising + $x, $falling - $x)}]
                    }
                    if {$value > [lindex $worst 0]} { set worst [list $value $x] }
                }
            }
            if {$k + 1 >= $count || [lindex $spare_x [expr {$k + 1}]] > $last} break
            incr k
        }
    }
    return $worst
}

# Registers on hclk, found by following the net of the hclk port through buffers, inverters and
# clock gates to the clock pins where it ends. Positions are cell centres in dbu.
proc hclk_registers_of {path dbu} {
    global pins
    if {[catch {open $path} file]} { fail "cannot read $path" }
    set section ""
    set statement ""
    set places {}
    set nets {}
    set outputs {}
    set root ""
    set net ""
    while {[gets $file line] >= 0} {
        switch -- $section {
            COMPONENTS {
                if {[regexp {^\s*END\s+COMPONENTS} $line]} {
                    set section ""
                    continue
                }
                append statement " " $line
                if {![string match *\; [string trimright $line]]} continue
                regexp {^\s*-\s+(\S+)\s+(\S+)(.*);\s*$} $statement -> name master rest
                set statement ""
                set place [list $master]
                if {[regexp {\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*([NSEWF]+)} $rest -> x y orient]} {
                    lappend place $x $y $orient
                }
                dict set places $name $place
            }
            NETS {
                if {[regexp {^\s*END\s+NETS} $line]} break
                if {[regexp {^\s*-\s+(\S+)(.*)$} $line -> net line]} { set connections {} }
                if {$net eq ""} continue

                # connections come before the first + or ;
                set end [string first + $line]
                if {$end < 0} { set end [string first \; $line] }
                set text [expr {$end < 0 ? $line : [string range $line 0 [expr {$end - 1}]]}]
                foreach {- inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $text] {
                    lappend connections $inst $pin
                    if {$inst eq "PIN"} {
                        if {$pin eq "hclk"} { set root $net }
                        continue
                    }
                    if {![dict exists $places $inst]} { fail "net $net of $path names $inst, which is no component" }
                    set master [lindex [dict get $places $inst] 0]
                    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]
                        && [dict exists $pins $master $pin] && [dict get $pins $master $pin direction] eq "OUTPUT"} {
                        dict set outputs $inst $net
                    }
                }
                if {$end >= 0} {
                    dict set nets $net $connections
                    set net ""
                }
            }
            default {
                regexp {^\s*(COMPONENTS|NETS)\s} $line -> section
            }
        }
    }
    close $file
    if {$root eq ""} { fail "no net on the hclk port in $path" }

    set registers {}
    set spare_cells 0
    set tree {buffers 0 gates 0}
    set stray {}
    set visited {}
    set todo [list $root]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach {inst pin} [dict get $nets $net] {
            if {$inst eq "PIN"} continue
            lassign [dict get $places $inst] master x y orient
            if {![dict exists $pins $master $pin]} {
                lappend stray "$inst pin $pin of $master is in no LEF"
                continue
            }
            set direction [dict get $pins $master $pin direction]
            set use [dict get $pins $master $pin use]
            if {$direction eq "OUTPUT"} continue
            set spare [string match spare_g* $inst]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && $use eq "CLOCK")} {
                if {$spare} {
                    incr spare_cells
                } else {
                    dict incr tree [expr {[string match ICG* $master] ? "gates" : "buffers"}]
                }
                if {[dict exists $outputs $inst]} { lappend todo [dict get $outputs $inst] }
                continue
            }
            if {$use ne "CLOCK"} {
                lappend stray "hclk reaches $inst pin $pin of $master"
                continue
            }
            if {$spare} {
                incr spare_cells
                continue
            }
            if {$x eq ""} {
                lappend stray "hclk register $inst is not placed"
                continue
            }
            lassign [outline $master $orient $dbu] width height
            dict set registers $inst [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
        }
    }
    return [list $registers $spare_cells $tree $stray]
}

# hclk registers of the spare stage, names and centres in um
set stage_registers {}
if {$hclk_report ne ""} {
    if {[catch {open $hclk_report} file]} { fail "cannot read $hclk_report" }
    gets $file
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> register x y]} { fail "unparsed line of $hclk_report: $line" }
        dict set stage_registers $register [list $x $y]
    }
    close $file
    if {![dict size $stage_registers]} { fail "no register in $hclk_report" }
}

set fault_counts {}
set reasons {}
set layouts {}
foreach path [list $placed_path $final_path] {
    lassign [read_def $path] dbu rows macros spares components
    set label [file tail $path]

    # macros grown by the halo
    set halo [expr {round($macro_halo * $dbu)}]
    set keepouts {}
    dict for {name place} $macros {
        lassign $place master status x y orient
        if {$status eq ""} { fail "macro $name is not placed in $path" }
        lassign [outline $master $orient $dbu] width height
        lappend keepouts [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $width + $halo}] [expr {$y + $height + $halo}]]
    }

    # core sites as spans of site centres, by row centre
    set core_x0 ""
    set pieces {}
    foreach row $rows {
        lassign $row site x y across up step_x step_y
        if {![dict exists $sites $site]} { fail "site $site of $path in no LEF" }
        lassign [dict get $sites $site] width height
        set width [expr {round($width * $dbu)}]
        set height [expr {round($height * $dbu)}]
        if {$across == 1 || $step_x == 0} { set step_x $width }
        for {set j 0} {$j < $up} {incr j} {
            set bottom [expr {$y + $j * $step_y}]
            set right [expr {$x + ($across - 1) * $step_x + $width}]
            if {$core_x0 eq ""} { lassign [list $x $bottom $right [expr {$bottom + $height}]] core_x0 core_y0 core_x1 core_y1 }
            set core_x0 [expr {min($core_x0, $x)}]
            set core_y0 [expr {min($core_y0, $bottom)}]
            set core_x1 [expr {max($core_x1, $right)}]
            set core_y1 [expr {max($core_y1, $bottom + $height)}]

            set ranges [list [list 0 [expr {$across - 1}]]]
            foreach keepout $keepouts {
                lassign $keepout keep_left keep_bottom keep_right keep_top
                if {$bottom >= $keep_top || $bottom + $height <= $keep_bottom} continue
                set low [expr {int(floor(double($keep_left - $width - $x) / $step_x)) + 1}]
                set high [expr {int(ceil(double($keep_right - $x) / $step_x)) - 1}]
                set next {}
                foreach range $ranges {
                    lassign $range first last
                    if {$high < $first || $low > $last} { lappend next $range; continue }
                    if {$low > $first} { lappend next [list $first [expr {$low - 1}]] }
                    if {$high < $last} { lappend next [list [expr {$high + 1}] $last] }
                }
                set ranges $next
            }
            set centre_y [expr {$bottom + $height / 2.0}]
            foreach range $ranges {
                lassign $range first last
                dict lappend pieces $centre_y [list [expr {$x + $first * $step_x + $width / 2.0}] \
                    [expr {$x + $last * $step_x + $width / 2.0}] $step_x]
            }
        }
    }
    set site_count 0
    dict for {centre_y spans} $pieces {
        dict set pieces $centre_y [lsort -real -index 0 $spans]
        foreach span $spans {
            lassign $span first last step
            incr site_count [expr {round(($last - $first) / $step) + 1}]
        }
    }

    # register column and register block, where the hclk types are judged unless they are judged
    # at the hclk registers
    set regions {}
    if {$hclk_report eq ""} {
        lappend regions [list [expr {$core_x1 - round($regs_column * $dbu)}] $core_y0 $core_x1 $core_y1]
        foreach block $spare_hclk_blocks {
            if {[llength $block] != 4} { fail "spare_hclk_blocks entry {$block} is not four corners" }
            lappend regions [lmap value $block { expr {round($value * $dbu)} }]
        }
    }
    set hclk_pieces {}
    set hclk_count 0
    dict for {centre_y spans} $pieces {
        set clipped {}
        foreach region $regions {
            lassign $region region_left region_bottom region_right region_top
            if {$centre_y < $region_bottom || $centre_y > $region_top} continue
            foreach span $spans { lappend clipped {*}[clip $span $region_left $region_right] }
        }
        if {![llength $clipped]} continue

        # regions may overlap, so the spans are sorted and overlaps merged
        set merged {}
        foreach span [lsort -real -index 0 $clipped] {
            lassign $span first last step
            lassign [lindex $merged end] - previous_last previous_step
            if {[llength $merged] && $first <= $previous_last && $step == $previous_step} {
                lset merged end 1 [expr {max($last, $previous_last)}]
            } else {
                lappend merged $span
            }
        }
        dict set hclk_pieces $centre_y $merged
        foreach span $merged {
            lassign $span first last step
            incr hclk_count [expr {round(($last - $first) / $step) + 1}]
        }
    }

    # spares by type
    set faults {}
    set positions {}
    set cells {}
    set groups {}
    set area 0.0
    foreach type [dict keys $spare_types] { dict set cells $type 0 }
    dict for {name place} $spares {
        lassign $place master status x y orient
        set type ""
        if {[regexp {^spare_g(\d+)_(\w+)$} $name -> group suffix]} {
            dict for {candidate rule} $spare_types {
                if {[regexp "^[lindex $rule 0]\$" $suffix]} { set type $candidate }
            }
        }
        if {$type eq ""} {
            lappend faults "$name has no spare type in its name"
            dict incr fault_counts "without a type in the name"
            continue
        }
        dict set groups $group [expr {$type in $hclk_types || ([dict exists $groups $group] && [dict get $groups $group])}]
        lassign [dict get $masters $master] class width height
        set area [expr {$area + $width * $height}]
        if {![string match [lindex [dict get $spare_types $type] 1]* $master]} {
            lappend faults "$name is a $master, not a $type"
            dict incr fault_counts "of the wrong master"
            continue
        }
        if {$status eq ""} {
            lappend faults "$name is not placed"
            dict incr fault_counts "unplaced"
            continue
        }
        if {$status ne "FIXED"} {
            lappend faults "$name is $status, not FIXED"
            dict incr fault_counts "not fixed"
        }
        lassign [outline $master $orient $dbu] width height
        dict lappend positions $type [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
        dict incr cells $type
    }
    set hclk_groups 0
    dict for {group hclk} $groups { incr hclk_groups $hclk }
    puts [format "check_spares: %s: %d components, %d groups (%d with hclk cells), %d spare cells, %.2f um2" \
        $label $components [dict size $groups] $hclk_groups [dict size $spares] $area]
    set hclk_domain [expr {$hclk_report eq "" ? "$hclk_count of them in the hclk regions" : "hclk types judged at the hclk registers"}]
    puts "check_spares: $label: [dict size $pieces] rows, $site_count core sites, $hclk_domain,\
        core [um $core_x0] [um $core_y0] to [um $core_x1] [um $core_y1] um"
    puts "check_spares: $label: cells [join [lmap {type number} $cells { list $type $number }] {, }]"

    # reach of each type
    set limit [expr {$spare_reach * $dbu}]
    set over {}
    foreach type [dict keys $spare_types] {
        if {$hclk_report ne "" && $type in $hclk_types} continue
        if {![dict exists $positions $type]} {
            puts "check_spares: $label: $type none placed"
            lappend over $type
            continue
        }
        set sorted [lsort -real -index 0 [dict get $positions $type]]
        set domain [expr {$type in $hclk_types ? $hclk_pieces : $pieces}]
        set worst [list -1 0 0]
        dict for {centre_y spans} $domain {
            lassign [row_worst $sorted $spans $centre_y] distance x
            if {$distance > [lindex $worst 0]} { set worst [list $distance $x $centre_y] }
        }
        lassign $worst distance x y
        set verdict [expr {$distance > $limit ? "above $spare_reach um" : "ok"}]
        if {$distance > $limit} { lappend over $type }
        puts [format "check_spares: %s: %-6s %4d cells  worst reach %7s um at site %s %s  %s" \
            $label $type [dict get $cells $type] [um $distance] [um $x] [um $y] $verdict]
    }

    # reach of the hclk types at the hclk registers
    if {$hclk_report ne ""} {
        lassign [hclk_registers_of $path $dbu] registers spare_cells tree stray
        puts "check_spares: $label: [dict size $registers] hclk registers reached from the hclk port through\
            [dict get $tree buffers] buffers and inverters and [dict get $tree gates] clock gates, and $spare_cells spare cells"
        foreach fault [lrange $stray 0 19] { puts "check_spares: $label: $fault" }
        if {[llength $stray]} { lappend reasons "$label: [llength $stray] hclk tree pins not on a buffer, inverter, clock gate or register" }
        if {![dict size $registers]} { lappend reasons "$label: no register on hclk" }

        foreach type $hclk_types {
            if {![dict exists $positions $type]} {
                puts "check_spares: $label: $type none placed"
                lappend over $type
                continue
            }
            set worst [list -1 "" 0 0]
            set far {}
            dict for {register position} $registers {
                lassign $position x y
                set nearest ""
                foreach spare [dict get $positions $type] {
                    lassign $spare spare_x spare_y
                    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
                    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
                }
                if {$nearest > $limit} { lappend far $register }
                if {$nearest > [lindex $worst 0]} { set worst [list $nearest $register $x $y] }
            }
            lassign $worst distance register x y
            set verdict [expr {[llength $far] ? "above $spare_reach um at [llength $far] registers" : "ok"}]
            if {[llength $far]} { lappend over $type }
            puts [format "check_spares: %s: %-6s %4d cells  worst reach %7s um at register %s %s %s  %s" \
                $label $type [dict get $cells $type] [um $distance] $register [um $x] [um $y] $verdict]
            foreach register [lrange $far 0 9] {
                lassign [dict get $registers $register] x y
                puts "check_spares: $label:   $register at [um $x] [um $y]"
            }
        }

        # the spare stage's registers of its quick placement, as a cross-check of the trace
        set missing [lmap register [dict keys $stage_registers] {
            if {[dict exists $registers $register]} continue
            set register
        }]
        set added [lmap register [dict keys $registers] {
            if {[dict exists $stage_registers $register]} continue
            set register
        }]
        set moved [list 0 ""]
        dict for {register position} $stage_registers {
            if {![dict exists $registers $register]} continue
            lassign $position stage_x stage_y
            lassign [dict get $registers $register] x y
            set distance [expr {abs($x - $stage_x * $dbu) + abs($y - $stage_y * $dbu)}]
            if {$distance > [lindex $moved 0]} { set moved [list $distance $register] }
        }
        puts "check_spares: $label: [dict size $stage_registers] registers in [file tail $hclk_report],\
            [llength $missing] of them not reached, [llength $added] reached and not listed,\
            largest move from the stage's placement [um [lindex $moved 0]] um ([lindex $moved 1])"
        foreach register [lrange $missing 0 9] { puts "check_spares: $label:   $register not reached from hclk" }
        foreach register [lrange $added 0 9] { puts "check_spares: $label:   $register not in [file tail $hclk_report]" }
        if {[llength $missing] || [llength $added]} {
            lappend reasons "$label: hclk registers differ from [file tail $hclk_report]"
        }
    }
    if {[llength $over]} {
        lappend reasons "$label: reach of [join $over {, }] above $spare_reach um"
    }
    foreach fault [lrange $faults 0 19] { puts "check_spares: $label: $fault" }
    lappend layouts $spares
}

# spares of the two layouts
lassign $layouts placed final
set differences {}
dict for {name place} $placed {
    lassign $place master status x y orient
    if {![dict exists $final $name]} {
        lappend differences "$name is missing from [file tail $final_path]"
        continue
    }
    lassign [dict get $final $name] final_master final_status final_x final_y final_orient
    if {$final_master ne $master} { lappend differences "$name is a $final_master, placed as a $master" }
    if {$final_status eq ""} {
        lappend differences "$name is unplaced in [file tail $final_path]"
        continue
    }
    if {"$final_x $final_y $final_orient" ne "$x $y $orient"} {
        lappend differences "$name at [um $final_x] [um $final_y] $final_orient, placed at [um $x] [um $y] $orient"
    }
    if {$final_status ne "FIXED"} { lappend differences "$name is $final_status in [file tail $final_path]" }
}
dict for {name place} $final {
    if {![dict exists $placed $name]} { lappend differences "$name is new in [file tail $final_path]" }
}
puts "check_spares: [file tail $final_path] against [file tail $placed_path]: [dict size $placed] and [dict size $final] spares,\
    [llength $differences] [expr {[llength $differences] == 1 ? "difference" : "differences"}]"
foreach difference [lrange $differences 0 19] { puts "check_spares:   $difference" }
proc spares {count} { expr {$count == 1 ? "1 spare" : "$count spares"} }
if {[llength $differences]} { lappend reasons "[spares [llength $differences]] differing between the layouts" }
dict for {kind count} $fault_counts { lappend reasons "[spares $count] $kind" }
if {[llength $reasons]} {
    puts "check_spares: FAIL, [join $reasons {; }]"
    exit 1
}
puts "check_spares: PASS"
