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
