set ::clock_tree_built 1
source flow/scripts/load_corners.tcl
set reports $env(FLOW_REPORTS)
set rules $env(PLATFORM_DIR)/rcx_patterns.rules

# A change allocated while a lookup waits, to the lookup's tables and region, is held by its own
# wait bit until the lookup has read, as the patched rtl does. The ECO forms the condition from
# registers and takes over the D input of each entry's own bit, which release 1.3 never sets:
#
#   waiting    = rst_n & lookup_valid & !lookup_go
#   later      = waiting & the change's table and region equal the lookup's
#   D(entry_wait[i][i]) = entry_valid[i] ? entry_wait[i][i] & waiting : later
#
# The registers give QN only. No start cell moves, and no register is added.

set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# a register of the netlist by its rtl name, such as u_history.entry_wait[0][1]
proc register {name} {
    set inst [find_inst "[string map {[ \\[ ] \\]} $name]\$_DFF_P_"]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        error "eco: $name is a [[$inst getMaster] getName], not a scan register"
    }
    return $inst
}

set touched {}
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::touched [$old getName] 1
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

set new_cells {}
proc new_cell {master name near} {
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $::block $library_master $name]
    set location [$near getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setOrient [$near getOrient]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

# A register far from the new logic drives it through a buffer of its own beside the register,
# so that the register's other paths keep their slew.
set far_copies {}
proc near_copy {net near} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        return $net
    }
    lassign [$driver getLocation] x0 y0
    lassign [$near getLocation] x1 y1
    if {abs($x0 - $x1) + abs($y0 - $y1) <= 8 * $::dbu} {
        return $net
    }
    set name [$net getName]
    if {![dict exists $::far_copies $name]} {
        set index [dict size $::far_copies]
        set buffer [new_cell BUFx2_ASAP7_75t_L eco3_copy$index $driver]
        join_pin $buffer A $net
        set copy [new_net eco3_net_copy$index]
        join_pin $buffer Y $copy
        dict set ::far_copies $name $copy
    }
    return [dict get $::far_copies $name]
}

# a gate beside a cell, with its inputs on the given nets and its output on a new net
proc gate {master name near inputs} {
    set inst [new_cell $master eco3_$name $near]
    foreach {pin net} $inputs {
        join_pin $inst $pin [near_copy $net $near]
    }
    set out [new_net eco3_net_$name]
    join_pin $inst Y $out
    return $out
}

# registers and their nets
set reset_n [pin_net [find_inst "mrst_q\$_DFF_P_"] QN]
set lookup_valid_n [pin_net [register u_history.lookup_valid] QN]
set lookup_go_n [pin_net [register u_history.lookup_go] QN]
set lockstep_n [pin_net [register u_regs.u_cfg_link.applied[44]] QN]
for {set bit 0} {$bit < 3} {incr bit} {
    set lookup_table_n($bit) [pin_net [register u_history.lookup_table[$bit]] QN]
    set change_table_n($bit) [pin_net [register u_egress.chg_table[$bit]] QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
    set region_flop($bit) [register u_history.lookup_region[$bit]]
    set lookup_region_n($bit) [pin_net $region_flop($bit) QN]
    set change_region_n($bit) [pin_net [register u_egress.chg_region[$bit]] QN]
}
for {set entry 0} {$entry < 8} {incr entry} {
    set valid_flop($entry) [register u_history.entry_valid[$entry]]
    set valid_n($entry) [pin_net $valid_flop($entry) QN]
    set own_flop($entry) [register u_history.entry_wait[$entry][$entry]]
    set own_n($entry) [pin_net $own_flop($entry) QN]
}

# Fill gives way everywhere and is placed again once routing is done. The router follows the
# edits from here on.
remove_fillers
global_route -start_incremental

# a lookup waiting in the lookup register, outside reset
set near $region_flop(0)
set lookup_valid [gate INVx1_ASAP7_75t_L lookup_valid $near [list A $lookup_valid_n]]
set running [gate INVx1_ASAP7_75t_L running $near [list A $reset_n]]
set waiting [gate AND3x1_ASAP7_75t_L waiting $near [list A $lookup_valid B $lookup_go_n C $running]]
set waiting_n [gate INVx1_ASAP7_75t_L waiting_n $near [list A $waiting]]

# the change's table and region against the lookup's; bit 2 of the table counts only in
# normal mode, since a lockstep lookup reads both tables of its rank
set same_table0 [gate XNOR2x1_ASAP7_75t_L same_table0 $near [list A $change_table_n(0) B $lookup_table_n(0)]]
set same_table1 [gate XNOR2x1_ASAP7_75t_L same_table1 $near [list A $change_table_n(1) B $lookup_table_n(1)]]
set other_table2 [gate XOR2x1_ASAP7_75t_L other_table2 $near [list A $change_table_n(2) B $lookup_table_n(2)]]
set same_table2 [gate NAND2x1_ASAP7_75t_L same_table2 $near [list A $lockstep_n B $other_table2]]
set same_table [gate AND3x1_ASAP7_75t_L same_table $near [list A $same_table0 B $same_table1 C $same_table2]]
for {set bit 0} {$bit < 8} {incr bit} {
    set same_region($bit) [gate XNOR2x1_ASAP7_75t_L same_region$bit $region_flop($bit) \
        [list A $change_region_n($bit) B $lookup_region_n($bit)]]
}
set region_low [gate AND4x1_ASAP7_75t_L region_low $near \
    [list A $same_region(0) B $same_region(1) C $same_region(2) D $same_region(3)]]
set region_high [gate AND4x1_ASAP7_75t_L region_high $near \
    [list A $same_region(4) B $same_region(5) C $same_region(6) D $same_region(7)]]
set later [gate AND4x1_ASAP7_75t_L later $near [list A $waiting B $same_table C $region_low D $region_high]]

# each entry's own bit: kept while the lookup waits, else loaded from the change
set old_next {}
for {set entry 0} {$entry < 8} {incr entry} {
    set flop $own_flop($entry)
    set valid [gate INVx1_ASAP7_75t_L valid$entry $valid_flop($entry) [list A $valid_n($entry)]]
    set keep [gate NOR2x1_ASAP7_75t_L keep$entry $flop [list A $own_n($entry) B $waiting_n]]
    set next [gate AO22x1_ASAP7_75t_L own$entry $flop \
        [list A1 $valid A2 $keep B1 $valid_n($entry) B2 $later]]
    lappend old_next [pin_net $flop D]
    join_pin $flop D $next
}

# Release 1.3's logic of the own bits now drives nothing and is removed, cell by cell back from
# the registers, as far as a cell drives nothing else.
set removed {}
proc remove_unloaded {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[llength [$net getBTerms]] > 0 || $driver eq ""} {
        return
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|TIE)} $master] || [lsearch -exact $::new_cells $driver] >= 0} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend ::removed "[$driver getName] $master"
    foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set ::touched [[$iterm getNet] getName] 1
        }
    }
    odb::dbInst_destroy $driver
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded $input
    }
}
foreach net $old_next {
    remove_unloaded $net
}
foreach cell $removed {
    puts "eco: removed $cell"
}

# New cells take the nearest free sites, with the start cells locked.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
foreach inst $new_cells {
    puts [format "eco: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}

# the touched nets lose their wires and are routed again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
puts "eco: nets routed again [dict size $touched], new cells [llength $new_cells], removed cells [llength $removed]"

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
detailed_route -check_only -output_drc $reports/final_drc.rpt
puts "eco: router violations [count_markers $reports/final_drc.rpt]"

# no register is added, so the chains are release 1.3's
file copy -force [file join [file dirname $env(FLOW_INPUT)] reports scan_chains.txt] $reports/scan_chains.txt

# Extraction drops the router's patches, so the database is written first.
save_stage

extract_parasitics -for_timing -ext_model_file $rules
report_clock_skew -digits 1
report_stage eco
report_cell_usage > $reports/final_cells.txt
