set report_dir $::env(PARENT_DIR)
set top $::env(DESIGN_TOP)
set mode $::env(PARENT_MODE)
set corner $::env(PARENT_CORNER)
set views $::env(PARENT_VIEWS)

# the mode's view, or the functional one in its place
set faults {}
set liberty $views/${top}_${corner}.lib
if {$mode ne "func"} {
    if {[file exists $views/${top}_${mode}_${corner}.lib]} {
        set liberty $views/${top}_${mode}_${corner}.lib
    } else {
        lappend faults "no $mode view"
    }
}
if {![file exists $liberty]} {
    error "parent: no view $liberty"
}

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(PARENT_LEF)
read_liberty $liberty
read_def $report_dir/parent.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $report_dir/parent_${mode}_$corner.spef
read_spef $report_dir/parent_${mode}_$corner.spef

# The block's late clock insertion at an ideal edge on its clock pin, read from the view's
# max_clock_tree_path, for the parent SDC. Its min_clock_tree_path is no use there: it is the
# memories' clock pins near the root, about 200 ps ahead of the registers on mclk.
proc clock_tree_path {liberty pin kind} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "parent: no pin $pin in $liberty"
    }
    set end [string first "    pin(" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.e]+)} $kind]
    if {![regexp $pattern $group -> value]} {
        error "parent: no ${kind}_clock_tree_path on $pin in $liberty"
    }
    return $value
}
foreach clock {mclk hclk} {
    set early [clock_tree_path $liberty $clock min]
    set late [clock_tree_path $liberty $clock max]
    set parent_insertion($clock) $late
    puts [format "parent: %s insertion %.1f ps (earliest %.1f ps)" $clock $late $early]
}

read_sdc $::env(PARENT_SDC_DIR)/parent_$mode.sdc

# block pins that need no timing in this mode
set untimed {}
set list [open $::env(PARENT_UNTIMED)]
foreach line [split [read $list] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^(\S+)\s+(\S+)\s+(held|unread|constant)\s+(.+)$} $line -> pin modes kind reason]} {
        if {$mode in [split $modes ,]} {
            dict set untimed $pin $kind
        }
    } else {
        error "parent: unread line in $::env(PARENT_UNTIMED): $line"
    }
}
close $list

# arcs and checks of the view, by block pin
set cell [lindex [get_lib_cells */$top] 0]
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
    dict lappend arcs [[$arc_set to] name] [list [[$arc_set from] name] [$arc_set role]]
}
set clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_pins [get_full_name $source]
    }
}

proc has_arc {arcs pin roles} {
    if {![dict exists $arcs $pin]} {
        return 0
    }
    foreach arc [dict get $arcs $pin] {
        lassign $arc from role
        if {$from in $::clock_pins && $role in $roles} {
            return 1
        }
    }
    return 0
}

set pins_without_arcs {}
set endpoints {}
foreach pin [get_pins u_block/*] {
    set name [get_property $pin lib_pin_name]
    if {$name in {VDD VSS} || $name in $clock_pins} continue
    if {[get_property $pin direction] eq "input"} {
        set missing {}
        foreach check {setup hold} {
            if {![has_arc $arcs $name $check]} {
                lappend missing "no $check check"
            }
        }
        if {[llength $missing] < 2} {
            lappend endpoints $pin
        }
        if {[dict exists $untimed $name]} continue
        if {[llength $missing]} {
            lappend pins_without_arcs "$name input: [join $missing {, }]"
        }
    } else {
        if {[dict exists $untimed $name]} continue
        lappend endpoints [get_ports $name]
        if {![has_arc $arcs $name {{Reg Clk to Q}}]} {
            lappend pins_without_arcs "$name output: no delay arc from a clock"
        }
    }
}

# an endpoint is unconstrained where either check has no required time
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}
set unconstrained {}
foreach endpoint $endpoints {
    set open {}
    foreach check {setup hold} property {slack_max slack_min} {
        if {![finite [get_property $endpoint $property]]} {
            lappend open $check
        }
    }
    if {[llength $open]} {
        lappend unconstrained "[get_full_name $endpoint] [join $open {, }]"
    }
}

# worst slack by port group, to compare with the block's own margins
set groups {
    {DFI read data} {dfi_rddata* dfi_rddata_valid}
    {lookup in} {lk_valid lk_data*}
    {lk_ready} {lk_ready}
    {read return} {rr_valid rr_data* rr_id* rr_status*}
    {rr_ready} {rr_ready}
    {AHB in} {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
    {AHB out} {ahb_hreadyout ahb_hresp ahb_hrdata*}
    {irq} {irq}
    {mrst_n} {mrst_n}
    {hrst_n} {hrst_n}
    {scan_en} {scan_en}
    {scan_in} {scan_in*}
    {scan_out} {scan_out*}
}
proc slack_text {value} {
    expr {[finite $value] ? [format %.1f $value] : "none"}
}
set group_lines {}
foreach {group patterns} $groups {
    set setup {}
    set hold {}
    foreach endpoint $endpoints {
        set name [get_property $endpoint [expr {[string match u_block/* [get_full_name $endpoint]] ? "lib_pin_name" : "name"}]]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} continue
        foreach check {slack_max slack_min} list {setup hold} {
            set value [get_property $endpoint $check]
            if {[finite $value]} {
                lappend $list $value
            }
        }
    }
    if {[llength $setup] || [llength $hold]} {
        set worst_setup [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : "none"}]
        set worst_hold [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : "none"}]
        lappend group_lines "group $group: setup [slack_text $worst_setup] ps, hold [slack_text $worst_hold] ps"
    }
}

set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]

set report [open $report_dir/timing_${mode}_$corner.rpt w]
puts $report "view: $liberty"
puts $report "view faults: [llength $faults]"
puts $report "pins without arcs: [llength $pins_without_arcs]"
puts $report "unconstrained endpoints: [llength $unconstrained]"
puts $report "worst setup slack: [slack_text $worst_setup] ps"
puts $report "worst hold slack: [slack_text $worst_hold] ps"
foreach line $faults { puts $report "view fault: $line" }
foreach line $pins_without_arcs { puts $report "without arcs: $line" }
foreach line $unconstrained { puts $report "unconstrained: $line" }
foreach line $group_lines { puts $report $line }
close $report
puts "parent: $mode $corner, [llength $pins_without_arcs] pins without arcs,\
    [llength $unconstrained] endpoints unconstrained, worst setup [slack_text $worst_setup] ps,\
    worst hold [slack_text $worst_hold] ps"
