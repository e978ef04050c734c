set ::clock_tree_built 1
source flow/scripts/load_corners.tcl
set reports $env(FLOW_REPORTS)

# Timing repair after the clock tree can split an input port's net and leave a gate on it
# beside the port buffer. Such a port gets a buffer of its own at its pin, which takes every
# load of the port, so that a buffer stands between each port and the logic.
proc is_buffer {inst} {
    regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]
}
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [get_full_name $net] 1
}

set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

set touched {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
    set loads {}
    set gates 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![is_buffer [$iterm getInst]]} { incr gates }
    }
    if {!$gates} continue

    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} { error "port_buffers: [$bterm getName] has no pin" }
    set name port_buffer_[regsub -all {\W} [$bterm getName] _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $loads] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
    puts "port_buffers: [$bterm getName] met $gates gates beside [expr {[llength $loads] - $gates}] buffers, buffered"
    dict set touched [$net getName] 1
}

# the new buffers take the nearest free sites with every other cell locked
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
        }
    }
}
global_connect

# the nets that changed lose their wires and are routed again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/port_buffers_drc.rpt
set violations [count_markers $reports/port_buffers_drc.rpt]
puts "port_buffers: nets routed again [dict size $touched], router violations $violations"
if {$violations > 0} {
    error "port_buffers: $violations router violations"
}

save_stage
