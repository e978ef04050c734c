set ::clock_tree_built 1
source flow/scripts/load_corners.tcl
set reports $env(FLOW_REPORTS)

# the platform's reserve on every routing layer, for vias and the detailed router's detours
set_global_routing_layer_adjustment M2-M7 0.25

# the router stops the stage on an overflow, after it has written the congestion report
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage grt_before_repair

# timing on the global routes, then the routes of what the repair changed
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold 10
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# ASAP7 states no antenna rules; the check still runs, so that a new rule deck would show here.
set antennas [check_antennas -report_file $reports/antenna.txt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    global_connect
    set antennas [check_antennas -report_file $reports/antenna.txt]
}
puts "grt: antenna violations $antennas"

estimate_parasitics -global_routing
report_stage grt
report_cell_usage > $reports/grt_cells.txt

save_stage
