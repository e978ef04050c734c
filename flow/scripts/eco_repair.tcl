set reports $env(FLOW_REPORTS)
set rules $env(PLATFORM_DIR)/rcx_patterns.rules

# The port budgets count from the registers' mean clock arrival, taken on extracted wires as
# sign-off takes it, so the constraints are read once the parasitics are in. Gate inputs are
# timed one by one, as sign-off times them and as the leakage stage before this one judged its
# swaps.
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

# The last violations of a routed layout are repaired here, on extracted wires, with the
# margins of the routing stage's repair. A layout that meets them passes through unchanged.
set hold_margin 8
set setup_margin 0

report_stage eco_before

# Sign-off extracts the wires again and reads slews on long nets up to about 4% above the
# layout's figures, so a slew within 5% of the kit's 320 ps limit at SS counts as a violation
# here. Its driver goes back to the LVT twin that the leakage stage took it from, which keeps
# footprint and pins.
set slew_limit 320.0
set slew_margin 0.05
proc slew_violators {limit} {
    set_max_transition $limit [current_design]
    with_output_to_variable report {report_check_types -max_slew -scenes ss -violators}
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
set slew_floor [expr {$slew_limit * (1.0 - $slew_margin)}]
set slow_drivers {}
foreach pin [slew_violators $slew_floor] {
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        dict set slow_drivers [get_full_name [get_cells -of_objects $driver]] $pin
    }
}
set slew_swaps 0
dict for {name pin} $slow_drivers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(R|SL)$} $master -> base flavour]} {
        error "eco: slew [format %.0f $slew_floor] ps exceeded at $pin, driven by $name ($master), which has no faster twin"
    }
    replace_cell $cell ${base}_ASAP7_75t_L
    puts "eco: $pin over [format %.0f $slew_floor] ps, driver $name $master to ${base}_ASAP7_75t_L"
    incr slew_swaps
}
set left [slew_violators $slew_floor]
if {[llength $left]} {
    error "eco: slews still within [expr {round($slew_margin * 100)}]% of the limit at [join $left {, }]"
}
puts "eco: drivers swapped back for slew $slew_swaps"
set setup_worst [worst_slack -scene ss -max]
set hold_worst [expr {min([worst_slack -scene ff -min], [worst_slack -scene ss -min])}]
set cells_before [llength [$block getInsts]]

if {$setup_worst < $setup_margin || $hold_worst < $hold_margin} {
    puts [format "eco: setup %.1f ps, hold %.1f ps against margins of %.1f and %.1f, repairing" \
        $setup_worst $hold_worst $setup_margin $hold_margin]
    source $env(FLOW_ROUTED_REPAIR)
    global_connect
    detailed_route -check_only -output_drc $reports/eco_drc.rpt
    set violations [count_markers $reports/eco_drc.rpt]
    puts "eco: router violations $violations"
    if {$violations > 0} {
        error "eco: the repaired layout has $violations router violations"
    }
} else {
    puts [format "eco: setup %.1f ps, hold %.1f ps, within margins of %.1f and %.1f, nothing to repair" \
        $setup_worst $hold_worst $setup_margin $hold_margin]
}
puts "eco: cells [expr {[llength [$block getInsts]] - $cells_before}] added"

# Extraction drops the router's patches, so the database is written first.
save_stage

extract_parasitics -for_timing -ext_model_file $rules
report_stage eco
