source flow/scripts/load_corners.tcl

# The tree builder would give the memories a tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off before the tree is built and put on the register
# tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        dict lappend macro_clocks $inst [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# trees of buffers alone, so that every net on the way to a clock gate is the clock itself
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30 -max_slew 60

# nets that carry a clock ungated, the root and those behind tree buffers, with their depth
proc ungated_nets {root} {
    set found {}
    set frontier [list $root]
    for {set depth 1} {[llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found [list [$output getNet] $depth [$inst getLocation]]
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Each memory gets a clock buffer at its clock pins, fed from the nearest net macro_tap_depth
# buffers below the root (flow/settings.tcl). The memories then run ahead of most registers,
# which sit a clock gate and its branch further down, so that their 50 ps hold at the inputs
# needs little padding and their read data gets more time.
set taps {}
foreach {inst pins} $macro_clocks {
    lassign [lindex $pins 0] iterm root
    if {![dict exists $taps $root]} {
        dict set taps $root [lmap tap [ungated_nets [$block findNet $root]] {
            lassign $tap net depth location
            if {$depth > $macro_tap_depth} continue
            list $net {*}$location
        }]
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    foreach tap [dict get $taps $root] {
        lassign $tap net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no tree net of $root for [$inst getName]"
    }
    set loads {}
    foreach pin $pins {
        set iterm [lindex $pin 0]
        $iterm connect $best
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $loads] -location $location \
        -buffer_name clkbuf_macro -net_name clknet_macro
    puts [format "cts: %s from %s, %.1f um away" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1
report_stage cts_before_repair

repair_design
repair_timing -setup
repair_hold 10
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_stage cts
report_cell_usage > $env(FLOW_REPORTS)/cts_cells.txt

save_stage
