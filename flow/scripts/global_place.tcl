source flow/scripts/load.tcl

set_dont_use $layout_dont_use
global_placement -density $place_density -timing_driven -routability_driven

save_stage
