# gatesyn tools/synth.tcl: settings come from the environment (tools/tools.mk)

set_thread_count $env(FLOW_THREADS)

# libraries, lvt first so it sets the units and gives the flops; macros last
foreach lib $env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $env(FLOW_TECH_LEF)
foreach lef $env(FLOW_CELL_LEFS) {
    read_lef $lef
}
foreach lef $env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}

# cells
# Only DFFHQNx1-3 have scan twins (SDFHx1-3), so every other flop and latch is barred.
# The withdrawn memory is barred too, in case a view of it is ever read.
set_dont_use [concat $env(SYNTH_DONT_USE) $env(FLOW_WITHDRAWN_MACROS)]

# each tied output gets its own tie cell, which the scan stitch replaces by a chain end
set_tie_cells -per_port

# lvt is the main flavour: leakage is not priced here, and the flavour mix is trimmed
# by slack in layout
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# sources
set fh [open $env(SYNTH_RTL_LIST)]
set sources [split [string trim [read $fh]] "\n"]
close $fh
read_rtl -top $env(DESIGN_TOP) -ignore_assertions {*}$sources

# registers stay as written, so that the equivalence and rtl checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# the clock gates are instantiated by hand and must survive even where always enabled
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

report_results
report_cell_usage > $env(SYNTH_REPORTS)/cell_usage.txt
report_estimate -path_count 4 > $env(SYNTH_REPORTS)/estimate.txt
write_register_record $env(SYNTH_REPORTS)/registers.tsv
write_netlist $env(SYNTH_NETLIST)
