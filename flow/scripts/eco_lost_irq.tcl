set ::clock_tree_built 1
source flow/scripts/load_corners.tcl
source flow/scripts/scan_lib.tcl
set reports $env(FLOW_REPORTS)
set rules $env(PLATFORM_DIR)/rcx_patterns.rules

# Release 1.0 counts log overflows in one Gray-coded bit, which two overflows in one hclk period
# bring back to the value that hclk saw last. The ECO widens the count to two bits as the
# patched rtl does: a second register at each of the four places of bit 0 (count in mclk, two
# synchronizer stages and the view in hclk), the next-state logic of a two-bit Gray count, the
# Gray-to-binary step and a comparison of both bits. Every start cell keeps its place, and bit 0
# keeps its registers.

# start cells and their placement status, so that only the new cells move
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

# the input of a cell that a net reaches
proc input_on {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
            return [$iterm getMTerm]
        }
    }
    error "eco: [$inst getName] has no input on [$net getName]"
}

proc is_link_buffer {inst} {
    regexp {^(HB[1-4]xp67|BUFx[0-9]+[a-z0-9]*|INVx[0-9]+[a-z0-9]*)_ASAP7} [[$inst getMaster] getName]
}

# The scan load of a register output: the SI pin that it reaches, directly or through the
# buffers and inverters that repair put on the link.
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            return $iterm
        }
        if {[is_link_buffer $inst]} {
            set out [pin_net $inst Y]
            if {![catch {scan_load $out}]} {
                return $iterm
            }
        }
    }
    error "eco: no scan link on [$net getName]"
}

# every net that gains or loses a pin, to be routed again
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
set new_cells {}

# the logic is checked to be what release 1.0 made of bit 0 before it is changed
proc expect_master {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "eco: [$inst getName] is a [[$inst getMaster] getName], not $pattern"
    }
}

# bit 0 of release 1.0
set count_prefix u_regs.u_overflow_count
set gray0 [find_inst "$count_prefix.gray\$_DFF_P_"]
set first0 [find_inst "$count_prefix.u_sync.stage1\$_DFF_P_"]
set second0 [find_inst "$count_prefix.u_sync.stage2\$_DFF_P_"]
set view0 [find_inst "$count_prefix.count\$_DFF_P_"]

set gray0_out [pin_net $gray0 QN]
set gray0_step [driver_of [pin_net $gray0 D]]
expect_master $gray0_step AND2*
set gray0_pin [[input_on $gray0_step $gray0_out] getName]
set mclk_reset [pin_net $gray0_step [expr {$gray0_pin eq "A" ? "B" : "A"}]]
set gray0_value [pin_net $first0 D]
expect_master [driver_of $gray0_value] INV*
input_on [driver_of $gray0_value] $gray0_out
set second0_out [pin_net $second0 QN]
set view0_next [pin_net $view0 D]
set next0_gate [driver_of $view0_next]
expect_master $next0_gate NOR2*
set next0_pin [[input_on $next0_gate $second0_out] getName]
set reset_seen [pin_net $next0_gate [expr {$next0_pin eq "A" ? "B" : "A"}]]
set view0_out [pin_net $view0 QN]

# the comparison of bit 0: its output is high while the view equals the next count
set same0 ""
foreach iterm [$view0_out getITerms] {
    if {[$iterm isInputSignal] && [string match XOR2* [[[$iterm getInst] getMaster] getName]]} {
        set same0 [pin_net [$iterm getInst] Y]
    }
}
if {$same0 eq ""} {
    error "eco: no comparison on [$view0_out getName]"
}
set same0_loads {}
foreach iterm [$same0 getITerms] {
    if {[$iterm isInputSignal]} {
        lappend same0_loads $iterm
    }
}

# Fill gives way everywhere and is placed again once routing is done. The router follows the
# edits from here on.
remove_fillers
global_route -start_incremental

# bit 1 registers, named as synthesis names the patched rtl's, beside their bit 0
set gray1 [new_cell [[$gray0 getMaster] getName] "$count_prefix.gray\\\[1\\\]\$_DFF_P_" $gray0]
set first1 [new_cell [[$first0 getMaster] getName] "$count_prefix.u_sync.stage1\\\[1\\\]\$_DFF_P_" $first0]
set second1 [new_cell [[$second0 getMaster] getName] "$count_prefix.u_sync.stage2\\\[1\\\]\$_DFF_P_" $second0]
set view1 [new_cell [[$view0 getMaster] getName] "$count_prefix.count\\\[1\\\]\$_DFF_P_" $view0]
foreach {new old} [list $gray1 $gray0 $first1 $first0 $second1 $second0 $view1 $view0] {
    join_pin $new CLK [pin_net $old CLK]
    join_pin $new SE [pin_net $old SE]
}
set gray1_out [new_net eco1_net_gray1_qn]
set first1_out [new_net eco1_net_stage1_1_qn]
set second1_out [new_net eco1_net_stage2_1_qn]
set view1_out [new_net eco1_net_count1_qn]
join_pin $gray1 QN $gray1_out
join_pin $first1 QN $first1_out
join_pin $second1 QN $second1_out
join_pin $view1 QN $view1_out

# two-bit Gray count: bit 0 takes the inverse of bit 1, bit 1 takes bit 0, both clear in reset
join_pin $gray0_step $gray0_pin $gray1_out
set gray1_step [new_cell AND2x2_ASAP7_75t_L eco1_gray1_step $gray1]
set gray1_next [new_net eco1_net_gray1_next]
join_pin $gray1_step A $mclk_reset
join_pin $gray1_step B $gray0_value
join_pin $gray1_step Y $gray1_next
join_pin $gray1 D $gray1_next

# synchronizer of bit 1
set first1_in [new_cell INVx1_ASAP7_75t_L eco1_stage1_1_in $first1]
set gray1_value [new_net eco1_net_gray1_value]
join_pin $first1_in A $gray1_out
join_pin $first1_in Y $gray1_value
join_pin $first1 D $gray1_value
set second1_in [new_cell INVx1_ASAP7_75t_L eco1_stage2_1_in $second1]
set first1_value [new_net eco1_net_stage1_1_value]
join_pin $second1_in A $first1_out
join_pin $second1_in Y $first1_value
join_pin $second1 D $first1_value

# binary of the seen count: bit 1 as seen, bit 0 the exclusive or of both
set binary0 [new_cell XNOR2x1_ASAP7_75t_L eco1_binary0 $second0]
set binary0_low [new_net eco1_net_binary0_n]
join_pin $binary0 A $second0_out
join_pin $binary0 B $second1_out
join_pin $binary0 Y $binary0_low
join_pin $next0_gate $next0_pin $binary0_low
set next1_gate [new_cell NOR2x1_ASAP7_75t_L eco1_count1_next $view1]
set view1_next [new_net eco1_net_count1_next]
join_pin $next1_gate A $second1_out
join_pin $next1_gate B $reset_seen
join_pin $next1_gate Y $view1_next
join_pin $view1 D $view1_next

# the view changes when either bit differs
set same1_gate [new_cell XOR2x1_ASAP7_75t_L eco1_same1 $view1]
set same1 [new_net eco1_net_same1]
join_pin $same1_gate A $view1_next
join_pin $same1_gate B $view1_out
join_pin $same1_gate Y $same1
set same_gate [new_cell AND2x2_ASAP7_75t_L eco1_same $view0]
set same [new_net eco1_net_same]
join_pin $same_gate A $same0
join_pin $same_gate B $same1
join_pin $same_gate Y $same
foreach iterm $same0_loads {
    join_pin [$iterm getInst] [[$iterm getMTerm] getName] $same
}

# Each bit 1 register follows its bit 0 in that register's chain, so that every chain keeps
# one clock.
foreach {new old} [list $gray1 $gray0 $first1 $first0 $second1 $second0 $view1 $view0] {
    set old_out [pin_net $old QN]
    set link [scan_load $old_out]
    join_pin [$link getInst] [[$link getMTerm] getName] [pin_net $new QN]
    join_pin $new SI $old_out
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
puts "eco: nets routed again [dict size $touched], new cells [llength $new_cells]"

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
detailed_route -check_only -output_drc $reports/final_drc.rpt
puts "eco: router violations [count_markers $reports/final_drc.rpt]"

# chains as they now run, from each scan input to its scan output
proc next_register {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[is_link_buffer $inst]} {
            set found [next_register [pin_net $inst Y]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}
set written {}
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set chain {}
    set flop [next_register [$port getNet]]
    while {$flop ne ""} {
        lappend chain $flop
        if {[llength $chain] > 2000} {
            error "eco: chain $index does not end"
        }
        set flop [next_register [pin_net $flop QN]]
    }
    lappend written [format "%d %s %d %s %s" $index [clock_source [[lindex $chain 0] findITerm CLK]] [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
set file [open $reports/scan_chains.txt w]
puts $file "chain clock flops first last"
puts $file [join $written \n]
close $file

# Extraction drops the router's patches, so the database is written first.
save_stage

extract_parasitics -for_timing -ext_model_file $rules
report_clock_skew -digits 1
report_stage eco
report_cell_usage > $reports/final_cells.txt
