set ::clock_tree_built 1
source flow/scripts/load_corners.tcl
set reports $env(FLOW_REPORTS)
set rules $env(PLATFORM_DIR)/rcx_patterns.rules

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
global_connect
extract_parasitics -for_timing -ext_model_file $rules
report_stage drt_before_repair

# last repair on extracted wires, with the nets that it changes routed again
set hold_margin 8
set setup_margin 0
source $env(FLOW_ROUTED_REPAIR)
global_connect
detailed_route -check_only -output_drc $reports/route_drc.rpt
puts "drt: router violations [count_markers $reports/route_drc.rpt]"

# Extraction drops the router's patches, so the database is written first.
save_stage

extract_parasitics -for_timing -ext_model_file $rules
report_stage drt
