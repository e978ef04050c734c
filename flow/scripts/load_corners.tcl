source flow/settings.tcl

# corners: slow for setup, fast for hold, the memories' only view in both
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

# behind the tree, port budgets count from the registers' mean clock arrival
read_sdc $env(LAYOUT_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# wire estimates, with clock wires on M5 and the kit's values for the supply layers
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

proc save_stage {} {
    set stage $::env(FLOW_DIR)/$::env(FLOW_STAGE)
    write_db $stage.odb
    write_def $stage.def
}

# Hold padding takes the delay cells, which the placement stages bar with the other small cells.
# One of them stands in for three or four buffers of the smallest drive. They stay barred for
# every other repair, since setup repair would put them on slow nets too.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $delay_cells
}

# setup at the slow corner, hold at both, and the cells without fill and taps
proc report_stage {name} {
    set reports $::env(FLOW_REPORTS)
    report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${name}_setup.txt
    report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/${name}_hold.txt
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {FILLER*} [[$inst getMaster] getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
            incr cells
        }
    }
    puts [format "%s: setup ss wns %.1f tns %.1f, hold ff wns %.1f tns %.1f, hold ss wns %.1f, cells %d" $name \
        [worst_slack -scene ss -max] [total_negative_slack -scene ss -max] \
        [worst_slack -scene ff -min] [total_negative_slack -scene ff -min] [worst_slack -scene ss -min] $cells]
    report_design_area
}

# markers in a report of the router's checker; a missing report is an error, never a zero
proc count_markers {report} {
    set file [open $report]
    set count 0
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}
