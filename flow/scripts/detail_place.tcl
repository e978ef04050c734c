source flow/scripts/load.tcl

set_dont_use $layout_dont_use

# port buffers, then the long nets (scan_en and the new scan links among them)
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing, ideal clocks
estimate_parasitics -placement
set reports $env(FLOW_REPORTS)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_hold.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_cell_usage > $reports/placed_cells.txt

save_stage
