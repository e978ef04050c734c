# sourced by a layout session that times its database on extracted wires, with histogram_report
# set, or run on its own on FLOW_INPUT, writing SLACK_HISTOGRAM

proc slack_histogram {report source} {
    file delete -force $report
    set block [ord::get_db_block]

    # Every net with a load must be routed and carry parasitics. Extraction of an unrouted
    # database still annotates every driver, with pin loads alone, so the wires are checked too.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        error "slack_histogram: no parasitic annotation report"
    }
    set unannotated {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
        if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
            dict set unannotated $pin 1
        }
    }
    if {[dict size $unannotated] < $count} {
        error "slack_histogram: $count drivers without parasitics, [dict size $unannotated] of them listed"
    }
    set missing {}
    set loaded_nets 0
    foreach inst [$block getInsts] {
        set prefix [get_full_name [sta::db_inst_to_sta $inst]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            if {[llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} continue
            incr loaded_nets
            set pin $prefix/[[$iterm getMTerm] getName]
            if {[dict exists $unannotated $pin] || [$net getWire] eq "NULL"} {
                lappend missing $pin
            }
        }
    }
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] ne "INPUT" || $net eq "NULL" || ![llength [$net getITerms]]} continue
        incr loaded_nets
        if {[dict exists $unannotated [$port getName]] || [$net getWire] eq "NULL"} {
            lappend missing [$port getName]
        }
    }
    if {[llength $missing]} {
        error "slack_histogram: [llength $missing] of $loaded_nets loaded nets without routed parasitics, such as [lindex $missing 0]"
    }

    # endpoints: the worst path to each
    set endpoint_slack {}
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 10000000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $endpoint_slack $end] || $slack < [dict get $endpoint_slack $end]} {
            dict set endpoint_slack $end $slack
        }
    }
    if {![dict size $endpoint_slack]} {
        error "slack_histogram: no setup paths at ss"
    }

    # cells: the worst slack over their pins, clock tree, macros, fill and taps apart
    set clock_nets {}
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets $net 1
    }
    set cell_slack {}
    set clock_cells 0
    set other_cells 0
    set no_path 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            incr other_cells
            continue
        }
        set clock [string match {ICG*} [$master getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net getSigType] eq "CLOCK" || [dict exists $clock_nets $net])} {
                set clock 1
            }
        }
        if {$clock} {
            incr clock_cells
            continue
        }
        set least ""
        foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack] || abs($slack) >= 1e20} continue
            if {$least eq "" || $slack < $least} {
                set least $slack
            }
        }
        if {$least eq ""} {
            incr no_path
        } else {
            dict set cell_slack [$inst getName] $least
        }
    }
    if {![dict size $cell_slack]} {
        error "slack_histogram: no cell on a setup path at ss"
    }

    # bins from their lower edge up to their upper edge
    set edges {0 10 20 30 50 100 200 400}
    set labels [list "<0"]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        lappend labels "$low-$high"
    }
    lappend labels ">[lindex $edges end]"
    foreach kind {endpoint cell} {
        set counts($kind) [lrepeat [llength $labels] 0]
        set worst($kind) 1e30
        foreach slack [dict values [set ${kind}_slack]] {
            set bin 0
            foreach edge $edges {
                if {$slack < $edge} break
                incr bin
            }
            lset counts($kind) $bin [expr {[lindex $counts($kind) $bin] + 1}]
            set worst($kind) [expr {min($worst($kind), $slack)}]
        }
    }

    set lines {}
    lappend lines "Setup slack at ss of $source, layout constraints on extracted wires"
    lappend lines [format "worst endpoint %.2f ps, worst cell %.2f ps" $worst(endpoint) $worst(cell)]
    lappend lines ""
    lappend lines [format "%-12s %10s %10s" "slack (ps)" endpoints cells]
    foreach label $labels endpoints $counts(endpoint) cells $counts(cell) {
        lappend lines [format "%-12s %10d %10d" $label $endpoints $cells]
    }
    lappend lines [format "%-12s %10d %10d" total [dict size $endpoint_slack] [dict size $cell_slack]]
    lappend lines ""
    lappend lines "Bins run from their lower edge up to, not including, their upper edge."
    lappend lines [format "Not counted: %d cells on no setup path, %d clock-tree cells and clock gates, %d macros, fill, tap and tie cells." \
        $no_path $clock_cells $other_cells]
    set file [open $report w]
    puts $file [join $lines "\n"]
    close $file

    foreach kind {endpoint cell} {
        set bins [lmap label $labels count $counts($kind) {list $label $count}]
        puts [format "slack_histogram: %ss %s" $kind [join [lmap bin $bins {join $bin " "}] ", "]]
    }
    puts [format "slack_histogram: worst %.2f ps, %d endpoints, %d cells, written to %s" \
        $worst(endpoint) [dict size $endpoint_slack] [dict size $cell_slack] $report]
}

if {[ord::get_db_block] ne "NULL"} {
    slack_histogram $histogram_report "the session's database"
    return
}

# On its own it loads both corners, as the layout stages do. A session of the slow corner alone
# differs from theirs by up to 14 ps on port paths and by about 1 ps on many others.
define_corners ss ff
foreach lib [concat $env(FLOW_CELL_LIBS) $env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $env(FLOW_FAST_LIBS) $env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
}
read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $env(FLOW_INPUT)

# the views' timer settings, extracted wires, then the constraints
source $env(FLOW_VIEW_TIMING)
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules

# port budgets count from the mean clock arrival on these wires
set ::clock_tree_built 1
read_sdc $env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
slack_histogram $env(SLACK_HISTOGRAM) $env(FLOW_INPUT)
