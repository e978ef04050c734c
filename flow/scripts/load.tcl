source flow/settings.tcl

read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $env(FLOW_CELL_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
}

if {[file extension $env(FLOW_INPUT)] eq ".odb"} {
    read_db $env(FLOW_INPUT)
} else {
    read_verilog $env(FLOW_INPUT)
    link_design $env(DESIGN_TOP)
}

# checks read one mode's constraints in place of the layout's
if {[info exists env(CHECK_SDC)]} {
    read_sdc $env(CHECK_SDC)
} else {
    read_sdc $env(LAYOUT_SDC)
}
source $env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {} {
    set stage $::env(FLOW_DIR)/$::env(FLOW_STAGE)
    write_db $stage.odb
    write_def $stage.def
}
