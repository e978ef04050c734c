set ::clock_tree_built 1
source flow/scripts/load_corners.tcl
set reports $env(FLOW_REPORTS)

# every gap in the rows gets a filler of its neighbours' flavour, so that wells and implants
# run through
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# the fillers carry no metal above the rails, so a check of the routes must still find nothing
detailed_route -check_only -output_drc $reports/final_drc.rpt
puts "final: router violations [count_markers $reports/final_drc.rpt]"

# Extraction drops the router's patches, so the database is written first.
save_stage

extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
report_clock_skew -digits 1
report_stage final
report_cell_usage > $reports/final_cells.txt
