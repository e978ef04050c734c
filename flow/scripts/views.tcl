source flow/settings.tcl

# one corner a session, so that a model never mixes the corners' delays
set kind $env(VIEWS_KIND)
if {$kind eq "ff"} {
    set libs $env(FLOW_FAST_LIBS)
} else {
    set libs $env(FLOW_CELL_LIBS)
}
foreach lib [concat $libs $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $env(FLOW_INPUT)

set design $env(DESIGN_TOP)
set views $env(VIEWS_DIR)
set ::clock_tree_built 1

if {$kind eq "physical"} {
    read_sdc $env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $views/$design.sdc

    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] $views/$design.v

    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/$design.spef
    exit
}

# The board's driving cell would be counted into every arc of the model, so the timing views
# are written from a copy of the constraints without it.
set source [open $env(FLOW_SDC)]
set lines [split [read $source] "\n"]
close $source
set model_sdc $views/${design}_model.sdc
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not $lines "set_driving_cell *"] "\n"]
close $copy

read_sdc $model_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name ${design}_$kind -cell_name $design $views/${design}_$kind.lib
