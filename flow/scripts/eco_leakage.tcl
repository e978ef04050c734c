# release 1.3's settings unless the stage names its own
set lookup_stems 1
set place_fill 1
set hold_joint_swaps 0
set settings eco/leakage/settings.tcl
if {[info exists env(LEAKAGE_SETTINGS)]} {
    set settings $env(LEAKAGE_SETTINGS)
}
source $settings
set reports $env(FLOW_REPORTS)
set rules $env(PLATFORM_DIR)/rcx_patterns.rules

# Release 1.3 swaps data-path cells to a lower-leakage flavour of the same footprint and pins
# where their paths have slack to spare, and takes out the hold cells of the lookup stems
# that the routed design does not need. No cell moves, and the clock tree stays as it is.

# The port budgets count from the registers' mean clock arrival, which must be taken on
# extracted wires as sign-off takes it. So the shared loader reads no constraints here, and
# they are read once the parasitics are in. The timer settings are the hand-off views', which
# time a gate's inputs as sign-off does.
set layout_sdc $env(LAYOUT_SDC)
set env(LAYOUT_SDC) $reports/no_constraints.sdc
close [open $env(LAYOUT_SDC) w]
source flow/scripts/load_corners.tcl
set env(LAYOUT_SDC) $layout_sdc
source $env(FLOW_VIEW_TIMING)
extract_parasitics -for_timing -ext_model_file $rules
set ::clock_tree_built 1
read_sdc $layout_sdc
set_propagated_clock [all_clocks]
report_stage eco_before

# a failed run keeps its database for the diagnosis
proc fail {message} {
    puts "eco: FAIL, $message"
    write_db $::env(FLOW_DIR)/eco_failed.odb
    error "eco: $message"
}

proc pin_slack {pin property} {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
        return 1e9
    }
    return $slack
}

# the least setup slack of every path through a cell
proc cell_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
        set slack [pin_slack $pin slack_max]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc worst_path_slack {args} {
    set worst 1e9
    foreach path [find_timing_paths {*}$args] {
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A port path's slack counts the clock path that its launch or capture register shares with
# the register of mean arrival. Sign-off and the views pick that register one corner at a
# time, and may pick one on another branch, so a port path's setup is judged here without
# that credit, and with 1 ps for the other register's own arrival.
proc reconvergence_credit {path} {
    with_output_to_variable report [list report_checks -from [get_property $path startpoint] \
        -to [get_property $path endpoint] -path_delay max -scenes ss -digits 3]
    if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $report -> credit]} {
        return $credit
    }
    return 0.0
}
proc port_setup_paths {side ports floor} {
    set low {}
    foreach path [find_timing_paths $side $ports -path_delay max -scenes ss \
                      -slack_max [expr {$floor + $::port_credit_bound}] -group_path_count 100 -endpoint_path_count 1] {
        set slack [expr {[get_property $path slack] - [reconvergence_credit $path] - $::port_reference_allowance}]
        if {$slack < $floor} {
            lappend low $path
        }
    }
    return $low
}
proc port_setup_slack {side ports} {
    set worst 1e9
    foreach path [find_timing_paths $side $ports -path_delay max -scenes ss \
                      -slack_max [expr {[worst_path_slack $side $ports -path_delay max -scenes ss] + $::port_credit_bound}] \
                      -group_path_count 100 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack] - [reconvergence_credit $path] - $::port_reference_allowance)}]
    }
    return $worst
}

# port groups: worst setup at SS, without the credit, and hold at FF
proc group_slacks {} {
    set slacks {}
    foreach {group direction patterns} $::port_groups {
        set ports [get_ports $patterns]
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        set setup [port_setup_slack $side $ports]
        set hold [worst_path_slack $side $ports -path_delay min -scenes ff]
        dict set slacks $group [list $setup $hold]
    }
    return $slacks
}
proc mean_arrivals {} {
    set means {}
    foreach clock {mclk hclk} {
        foreach scene {ss ff} {
            dict set means $clock $scene [mean_clock_arrival $clock $scene]
        }
    }
    return $means
}
set groups_before [group_slacks]
set means_before [mean_arrivals]
set setup_before [worst_slack -scene ss -max]
set hold_ff_before [worst_slack -scene ff -min]
set hold_ss_before [worst_slack -scene ss -min]
set threshold [expr {$setup_before + $setup_guard}]
puts [format "eco: release 1.2 setup ss %.2f ps, hold ff %.2f ps, hold ss %.2f ps; swaps keep %.2f ps" \
    $setup_before $hold_ff_before $hold_ss_before $threshold]

# leakage of each master at SS, the mean over its states, from the slow Liberty
proc read_leakage {files} {
    set leakage {}
    foreach file $files {
        if {[string match *.gz $file]} {
            set channel [open $file rb]
            zlib push gunzip $channel
        } else {
            set channel [open $file]
        }
        set cell ""
        set sum 0.0
        set count 0
        set in_leakage 0
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                if {$cell ne "" && $count} {
                    dict set leakage $cell [expr {$sum / $count}]
                }
                set cell $name
                set sum 0.0
                set count 0
                set in_leakage 0
            } elseif {[regexp {^\s*leakage_power\s*\(} $line]} {
                set in_leakage 1
            } elseif {$in_leakage && [regexp {^\s*value\s*:\s*([-0-9.eE+]+)} $line -> value]} {
                set sum [expr {$sum + $value}]
                incr count
                set in_leakage 0
            }
        }
        if {$cell ne "" && $count} {
            dict set leakage $cell [expr {$sum / $count}]
        }
        close $channel
    }
    return $leakage
}
set leakage [read_leakage $env(FLOW_CELL_LIBS)]

# a twin of another flavour: same size and pins, the same shapes in each pin
proc twin_of {master flavour} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavour" name
    set db [ord::get_db]
    set old [$db findMaster $master]
    set new [$db findMaster $name]
    if {$new eq "NULL" || $name eq $master} {
        return ""
    }
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        return ""
    }
    foreach mterm [$old getMTerms] {
        set other [$new findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            return ""
        }
        set shapes [lmap box [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]] {$box getBox}]
        set other_shapes [lmap box [concat {*}[lmap pin [$other getMPins] {$pin getGeometry}]] {$box getBox}]
        if {[lsort [lmap box $shapes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]] ne \
            [lsort [lmap box $other_shapes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]} {
            return ""
        }
    }
    if {[llength [$old getMTerms]] != [llength [$new getMTerms]]} {
        return ""
    }
    return $name
}

# cells kept as they are: the clock tree's, which drive clock nets
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Port groups whose hold margin is under the floor keep it exactly. A swap lowers the input
# capacitance of its cell, so a driver shared with such a port's worst hold paths would speed
# those paths up a little. The side loads of every hold path within 2 ps of such a group's
# worst, and the registers that end them, keep their flavour. The cells on the paths may be
# swapped, which only slows the paths.
set hold_protected {}
foreach {group direction patterns} $port_groups {
    lassign [dict get $groups_before $group] setup hold
    if {$hold >= $port_floor} continue
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach path [find_timing_paths $side [get_ports $patterns] -path_delay min -scenes ff \
                      -slack_max [expr {$hold + 2.0}] -group_path_count 100000 -endpoint_path_count 4] {
        set on_path {}
        set points [get_property $path points]
        foreach point $points {
            dict set on_path [get_full_name [get_property $point pin]] 1
        }
        foreach point $points {
            set pin [get_property $point pin]
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    if {[dict exists $on_path [get_full_name $load]]} continue
                    dict set hold_protected [get_full_name [get_cells -of_objects $load]] 1
                }
            }
        }
        set end [get_property $path endpoint]
        if {![get_property $end is_port]} {
            dict set hold_protected [get_full_name [get_cells -of_objects $end]] 1
        }
    }
}

# A swapped flop loads its clock net a little less, so the flops beside it are clocked a little
# earlier. The flops on the clock nets of every endpoint within 2 ps of the threshold keep their
# flavour, so that the paths which cannot give slack are not captured earlier.
proc clock_net_of {cell} {
    set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$iterm eq "NULL"} {
        return "NULL"
    }
    return [$iterm getNet]
}
set capture_protected {}
foreach path [find_timing_paths -path_delay max -scenes ss -slack_max [expr {$threshold + 2.0}] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set net [clock_net_of [get_cells -of_objects [get_property $path endpoint]]]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        dict set capture_protected [get_full_name [sta::db_inst_to_sta [$iterm getInst]]] 1
    }
}

# A port group keeps its release 1.2 setup slack or the port floor, whichever is smaller. Where
# that is above the threshold, the swaps on the group's paths that take it lower are taken back
# after the swaps.
proc group_floor {group} {
    lassign [dict get $::groups_before $group] setup hold
    return [list [expr {min($setup, $::port_floor)}] [expr {min($hold, $::port_floor)}]]
}
proc floor_of {name} {
    return $::threshold
}

# every changed cell, for the report and the frozen table
set changes {}
proc record {kind name old new} {
    lappend ::changes [list $kind $name $old $new]
}

# Lookup stems first: each hold cell on them is taken out, or else made smaller, as far as the
# hold paths through it keep the lookup inputs' margin. A removed buffer's loads move to its
# input net.
lassign [dict get $groups_before lookup_in] lookup_setup lookup_hold
set hold_floor [expr {$lookup_hold + $hold_guard}]
# the stems: buffer and inverter trees from the lookup ports up to the first logic gate
set stem_cells {}
set nets {}
if {$lookup_stems} {
    set nets [lmap port [get_ports {lk_valid lk_data[*]}] {sta::sta_to_db_net [get_nets -of_objects $port]}]
}
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master]} continue
            if {[regexp {^HB[1-4]xp67_} $master] || ([string match hold* [$inst getName]] && [string match BUF* $master])} {
                lappend stem_cells [sta::db_inst_to_sta $inst]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set nets $next
}

proc hold_through {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set worst [expr {min($worst, [worst_path_slack -through $pin -path_delay min -scenes ff])}]
    }
    return $worst
}

proc cell_delay {cell scene} {
    set worst 0.0
    foreach path [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] \
                      -path_delay min -scenes $scene] {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name $cell] && \
                    [get_property $pin direction] eq "output" && $previous ne ""} {
                set worst [expr {max($worst, [get_property $point arrival] - $previous)}]
            }
            set previous [get_property $point arrival]
        }
    }
    return $worst
}

set touched {}
set removed {}
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $stem_cells] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set hold [hold_through $cell]
    set delay [cell_delay $cell ff]
    set inst [sta::sta_to_db_inst $cell]
    set input_buffer [string match input* $name]
    if {[dict exists $hold_protected $name]} {
        puts [format "eco: kept %s %s, on the lookup inputs' worst hold paths" $name $master]
        continue
    }

    # removal: the loads move to the buffer's input net, so the path loses the cell's delay
    if {!$input_buffer && [expr {$hold - $delay}] >= $hold_floor} {
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        if {[llength [$out_net getBTerms]] == 0} {
            foreach iterm [$out_net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                set load [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                $iterm disconnect
                [$load findITerm $pin] connect $in_net
            }
            dict set touched [$in_net getName] 1
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
            record removed $name $master -
            lappend removed $name
            puts [format "eco: removed %s %s, hold through it %.1f ps, delay %.1f ps at FF" $name $master $hold $delay]
            continue
        }
    }

    # downsizing: the smaller delay cells in turn, the first that keeps the floor
    if {[regexp {^HB([2-4])xp67_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
        for {set smaller 1} {$smaller < $size} {incr smaller} {
            set target HB${smaller}xp67_ASAP7_75t_$flavour
            replace_cell $cell $target
            set after [hold_through $cell]
            if {$after >= $hold_floor} {
                record resized $name $master $target
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                        dict set touched [[$iterm getNet] getName] 1
                    }
                }
                puts [format "eco: resized %s %s to %s, hold through it %.1f to %.1f ps" $name $master $target $hold $after]
                break
            }
            replace_cell $cell $master
        }
    }
}
puts "eco: lookup stem cells [llength $stem_cells], removed [llength $removed], resized [llength [lsearch -all -index 0 $changes resized]]"

# The stems are routed again before the swaps, so that the swaps are judged on extracted wires.
if {[dict size $touched]} {
    remove_fillers
    global_route -start_incremental
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
    puts "eco: stem nets routed again [dict size $touched]"
    extract_parasitics -for_timing -ext_model_file $rules
}
lassign [dict get [group_slacks] lookup_in] lookup_setup_after lookup_hold_after
puts [format "eco: lookup inputs setup %.3f -> %.3f ps, hold %.3f -> %.3f ps" $lookup_setup $lookup_setup_after $lookup_hold $lookup_hold_after]

# Vt candidates: every cell with a lower-leakage twin, but the kept ones
unset_dont_use [get_lib_cells *_ASAP7_75t_R]
set candidates {}
set kept [dict create clock 0 synchronizer 0 port 0 capture 0 twin 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [matches_any $master $keep_masters]} continue
    if {![regexp {_ASAP7_75t_(L|SL)$} $master -> flavour]} continue
    set cell [sta::db_inst_to_sta $inst]
    set name [get_full_name $cell]
    if {[drives_clock $inst]} {
        dict incr kept clock
        continue
    }
    if {[matches_any $name $keep_instances]} {
        dict incr kept synchronizer
        continue
    }
    if {[dict exists $hold_protected $name]} {
        dict incr kept port
        continue
    }
    if {[dict exists $capture_protected $name]} {
        dict incr kept capture
        continue
    }
    set targets {}
    foreach to [expr {$flavour eq "SL" ? {R L} : {R}}] {
        set twin [twin_of $master $to]
        if {$twin ne ""} {
            lappend targets $twin
        }
    }
    if {![llength $targets]} {
        dict incr kept twin
        continue
    }
    lappend candidates [list $cell $name $master $targets]
}
puts "eco: swap candidates [llength $candidates], kept clock tree [dict get $kept clock], synchronizers [dict get $kept synchronizer], on port hold paths [dict get $kept port], beside critical captures [dict get $kept capture], without a twin [dict get $kept twin]"

proc saved {master target} {
    if {![dict exists $::leakage $master] || ![dict exists $::leakage $target]} {
        fail "no leakage of $master or $target in the slow Liberty"
    }
    return [expr {[dict get $::leakage $master] - [dict get $::leakage $target]}]
}

# The largest arc delay of a cell at SS, from the arrivals at its pins: an estimate of the
# slack that its swap uses, which sets the order.
proc arc_delay {cell} {
    set in 0.0
    set out 0.0
    foreach pin [get_pins -of_objects $cell] {
        set arrival [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {$arrival eq "" || $fall eq ""} continue
        set arrival [expr {max($arrival, $fall)}]
        if {$arrival > 1e20} continue
        if {[get_property $pin direction] eq "output"} {
            set out [expr {max($out, $arrival)}]
        } else {
            set in [expr {max($in, $arrival)}]
        }
    }
    return [expr {max($out - $in, 1.0)}]
}

# The timer carries the worst slew of all inputs through each gate, so a slower cell also
# slows the paths that only meet it at a gate downstream. Each swap watches the pins of the
# cells two levels after it: those at or above the floor must stay there, and those below it
# must not lose anything.
proc fanout_pins {cell depth} {
    set pins {}
    set cells [list $cell]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach driver $cells {
            foreach net [get_nets -quiet -of_objects [get_pins -of_objects $driver -filter "direction == output"]] {
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    lappend next [get_cells -of_objects $load]
                }
            }
        }
        foreach next_cell $next {
            lappend pins {*}[get_pins -of_objects $next_cell]
        }
        set cells $next
    }
    return $pins
}
proc pin_slacks {pins} {
    return [lmap pin $pins {pin_slack $pin slack_max}]
}
proc watch_holds {pins before floor} {
    foreach pin $pins slack $before {
        set now [pin_slack $pin slack_max]
        if {$now < min($slack, $floor) - 0.001} {
            return 0
        }
    }
    return 1
}

# Bulk: a candidate with more slack than even an all-swapped path needs, whose watched pins
# are all well above the floor, goes with the others at once. The watched pins are checked
# once all have been swapped.
set bulk {}
set graded {}
foreach candidate $candidates {
    lassign $candidate cell name master targets
    set slack [cell_slack $cell]
    if {$slack < [floor_of $name]} continue
    set pins [fanout_pins $cell 2]
    set near [pin_slacks $pins]
    if {$slack >= $bulk_slack && ([llength $near] == 0 || [tcl::mathfunc::min {*}$near] >= [floor_of $name] + $bulk_watch_margin)} {
        lappend bulk [list $cell $name $master [lindex $targets 0] $pins]
    } else {
        set target [lindex $targets 0]
        lappend graded [list $cell $name $master $targets [expr {[saved $master $target] / [arc_delay $cell]}]]
    }
}
foreach item $bulk {
    lassign $item cell name master target
    replace_cell $cell $target
}
set undone 0
foreach item $bulk {
    lassign $item cell name master target pins
    set floor [floor_of $name]
    if {[cell_slack $cell] < $floor || [llength $pins] && [tcl::mathfunc::min {*}[pin_slacks $pins]] < $floor} {
        replace_cell $cell $master
        incr undone
    } else {
        record swapped $name $master $target
    }
}
puts [format "eco: bulk swaps %d, taken back %d, setup ss %.2f ps" [expr {[llength $bulk] - $undone}] $undone [worst_slack -scene ss -max]]

# The rest one by one, the most leakage saved per ps of slack first. A swap that takes a path
# through the cell below its floor, or a watched pin lower, is taken back, and an SLVT cell
# then tries LVT.
set graded [lsort -real -decreasing -index 4 $graded]
set swapped 0
set refused 0
foreach item $graded {
    lassign $item cell name master targets
    set floor [floor_of $name]
    if {[cell_slack $cell] < $floor} {
        incr refused
        continue
    }
    set pins [fanout_pins $cell 2]
    set before [pin_slacks $pins]
    set done 0
    foreach target $targets {
        replace_cell $cell $target
        if {[cell_slack $cell] >= $floor && [watch_holds $pins $before $floor]} {
            record swapped $name $master $target
            set done 1
            break
        }
        replace_cell $cell $master
    }
    if {$done} {
        incr swapped
    } else {
        incr refused
    }
}
puts [format "eco: graded swaps %d of %d, refused %d, setup ss %.2f ps" $swapped [llength $graded] $refused [worst_slack -scene ss -max]]

# Swapped cells keep their wires, so extraction gives the same parasitics as before the swaps
# for every net that the swaps left alone.
extract_parasitics -for_timing -ext_model_file $rules
puts [format "eco: setup ss %.2f ps after extraction" [worst_slack -scene ss -max]]
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 2 -fields {cap slew} -format full_clock_expanded > $reports/eco_swaps_setup.txt

# Paths that still lost slack through their capture clock get the flops of that clock net back.
set swapped_cells {}
foreach change $changes {
    lassign $change kind name old new
    if {$kind eq "swapped"} {
        dict set swapped_cells $name $old
    }
}
set taken_back 0
for {set round 0} {$round < 20 && [worst_slack -scene ss -max] < $setup_before} {incr round} {
    set before_round $taken_back
    foreach path [find_timing_paths -path_delay max -scenes ss -slack_max $setup_before \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set net [clock_net_of [get_cells -of_objects [get_property $path endpoint]]]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set cell [sta::db_inst_to_sta [$iterm getInst]]
            set name [get_full_name $cell]
            if {[dict exists $swapped_cells $name]} {
                replace_cell $cell [dict get $swapped_cells $name]
                dict unset swapped_cells $name
                incr taken_back
            }
        }
    }
    if {$taken_back == $before_round} break
}
puts [format "eco: swaps taken back beside captures that lost slack %d, setup ss %.3f ps" $taken_back [worst_slack -scene ss -max]]

# Sign-off takes the port budgets from the registers' mean clock arrival of the finished
# layout. Swapped flops load their clock nets less, which moves that mean a little earlier, and
# the port margins with it. Each group's margin here must clear its floor by that shift.
set means_after [mean_arrivals]
set shift [dict create ss 0.0 ff 0.0]
foreach clock {mclk hclk} {
    foreach scene {ss ff} {
        set moved [expr {abs([dict get $means_after $clock $scene] - [dict get $means_before $clock $scene])}]
        dict set shift $scene [expr {max([dict get $shift $scene], $moved)}]
    }
}
puts [format "eco: mean clock arrival moved by at most %.3f ps at SS, %.3f ps at FF" [dict get $shift ss] [dict get $shift ff]]

proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
            dict set cells [get_full_name $cell] $cell
        }
    }
    return $cells
}
set candidate_of {}
foreach candidate $candidates {
    dict set candidate_of [lindex $candidate 1] $candidate
}

# Setup: swaps on the paths of a group below its floor are taken back, worst first. Hold: the
# cells of the group's paths below its floor are swapped too where their setup allows, which
# slows those paths.
set taken_back 0
set hold_swaps 0
foreach {group direction patterns} $port_groups {
    lassign [group_floor $group] setup_floor hold_floor
    set setup_floor [expr {$setup_floor + [dict get $shift ss]}]
    set hold_floor [expr {$hold_floor + [dict get $shift ff]}]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    for {set round 0} {$round < 20} {incr round} {
        set paths [port_setup_paths $side [get_ports $patterns] $setup_floor]
        if {![llength $paths]} break
        set before_round $taken_back
        foreach path $paths {
            dict for {name cell} [path_cells $path] {
                if {[dict exists $swapped_cells $name]} {
                    replace_cell $cell [dict get $swapped_cells $name]
                    dict unset swapped_cells $name
                    incr taken_back
                }
            }
        }
        if {$taken_back == $before_round} break
    }
    for {set round 0} {$round < 5} {incr round} {
        set paths [find_timing_paths $side [get_ports $patterns] -path_delay min -scenes ff \
                       -slack_max [expr {$hold_floor - 0.001}] -group_path_count 200 -endpoint_path_count 1]
        if {![llength $paths]} break
        set before_round $hold_swaps
        foreach path $paths {
            dict for {name cell} [path_cells $path] {
                if {[dict exists $swapped_cells $name] || ![dict exists $candidate_of $name]} continue
                if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_property $cell ref_name]]} continue
                lassign [dict get $candidate_of $name] - - master targets
                set target [lindex $targets 0]
                replace_cell $cell $target
                if {[cell_slack $cell] >= [floor_of $name]} {
                    record swapped $name $master $target
                    dict set swapped_cells $name $master
                    incr hold_swaps
                } else {
                    replace_cell $cell $master
                }
            }
        }

        # Side loads that sit on these paths themselves, such as two buffers on one input net,
        # keep each other's paths fast while either is kept. Where no single swap helped, they
        # are swapped together and kept only if the group's worst hold rises.
        if {$hold_swaps == $before_round && $hold_joint_swaps} {
            set joint {}
            foreach path $paths {
                dict for {name cell} [path_cells $path] {
                    if {$name eq "" || [dict exists $swapped_cells $name] || ![dict exists $hold_protected $name]} continue
                    set master [get_property $cell ref_name]
                    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || [drives_clock [sta::sta_to_db_inst $cell]]} continue
                    set target [twin_of $master R]
                    if {$target ne ""} {
                        dict set joint $name [list $cell $master $target]
                    }
                }
            }
            set group_hold [worst_path_slack $side [get_ports $patterns] -path_delay min -scenes ff]
            dict for {name item} $joint {
                replace_cell [lindex $item 0] [lindex $item 2]
            }
            set kept_setup 1
            dict for {name item} $joint {
                if {[cell_slack [lindex $item 0]] < [floor_of $name]} {
                    set kept_setup 0
                }
            }
            set group_now [worst_path_slack $side [get_ports $patterns] -path_delay min -scenes ff]
            puts [format "eco: %s hold side loads swapped together %d, hold %.3f -> %.3f ps" $group [dict size $joint] $group_hold $group_now]
            dict for {name item} $joint {
                lassign $item cell master target
                if {$kept_setup && $group_now > $group_hold} {
                    record swapped $name $master $target
                    dict set swapped_cells $name $master
                    incr hold_swaps
                } else {
                    replace_cell $cell $master
                }
            }
        }
        if {$hold_swaps == $before_round} break
    }
}
set changes [lmap change $changes {
    lassign $change kind name old new
    if {$kind eq "swapped" && ![dict exists $swapped_cells $name]} continue
    set change
}]
puts "eco: swaps taken back for the port floors $taken_back, swapped on port hold paths $hold_swaps"

# nothing given away: worst setup, hold and every port group against release 1.2
set setup_after [worst_slack -scene ss -max]
set hold_ff_after [worst_slack -scene ff -min]
set hold_ss_after [worst_slack -scene ss -min]
set faults {}
if {$setup_after < $setup_before - $slack_resolution} {
    lappend faults [format "setup ss %.3f ps, below release 1.2's %.3f ps" $setup_after $setup_before]
}
if {$hold_ff_after < 0 || $hold_ss_after < 0} {
    lappend faults [format "hold ff %.3f ps, ss %.3f ps" $hold_ff_after $hold_ss_after]
}
set groups_after [group_slacks]
foreach {group direction patterns} $port_groups {
    lassign [dict get $groups_before $group] setup hold
    lassign [dict get $groups_after $group] setup_now hold_now
    lassign [group_floor $group] setup_floor hold_floor
    set setup_floor [expr {$setup_floor + [dict get $shift ss]}]
    set hold_floor [expr {$hold_floor + [dict get $shift ff]}]
    puts [format "eco: port group %-10s setup %9.3f -> %9.3f ps, hold %8.3f -> %8.3f ps" $group $setup $setup_now $hold $hold_now]
    if {$setup_now < $setup_floor - $slack_resolution || $hold_now < $hold_floor - $slack_resolution} {
        lappend faults "port group $group below its floor"
        report_checks $side [get_ports $patterns] -path_delay min -scenes ff -digits 3 -fields {cap slew} -format full_clock_expanded
    }
}
if {[llength $faults]} {
    fail [join $faults ", "]
}

# Fill gives way to the removed cells' gaps and is placed again, as the flow fills.
if {$place_fill} {
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
}
global_connect
check_placement
detailed_route -check_only -output_drc $reports/final_drc.rpt
puts "eco: router violations [count_markers $reports/final_drc.rpt]"

# the chains are those of release 1.2, whose scan cells and links are untouched
file copy -force [file join [file dirname $env(FLOW_INPUT)] reports scan_chains.txt] $reports/scan_chains.txt

set file [open $reports/eco_cells.txt w]
foreach change $changes {
    puts $file [join $change " "]
}
close $file
set kinds {}
foreach change $changes {
    lassign $change kind name old new
    if {$kind eq "swapped"} {
        regexp {_ASAP7_75t_(L|R|SL)$} $old -> from
        regexp {_ASAP7_75t_(L|R|SL)$} $new -> to
        dict incr kinds "$from to $to"
    } else {
        dict incr kinds $kind
    }
}
puts "eco: changes [llength $changes]: $kinds"

# Extraction drops the router's patches, so the database is written first.
save_stage

extract_parasitics -for_timing -ext_model_file $rules
report_stage eco
report_cell_usage > $reports/final_cells.txt
