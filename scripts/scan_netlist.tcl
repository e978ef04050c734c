read_db $env(FLOW_INPUT)

# taps, fill and diodes have no logic, so they stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $env(SCAN_NETLIST)
