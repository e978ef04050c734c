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

# the lane input path: retry-macro read, issue multiplexers, partial syndromes
set retry_reads [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] -filter "direction == output"]
report_checks -path_delay max -through $retry_reads -fields {slew cap fanout} -digits 1 > $reports/placed_lane_input.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_cell_usage > $reports/placed_cells.txt

save_stage
