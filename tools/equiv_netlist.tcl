# laypnr: the layout's netlist without scan_out, for eqcheck
read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $env(FLOW_CELL_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $env(FLOW_INPUT)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $env(EQUIV_OUTPUT)
