# run by the layout tool from flow/handoff.mk, with FLOW_INPUT the routed database, CHECK_MODE
# func or shift, CHECK_CORNER ss or ff, CHECK_LIBERTY the model of that mode and corner and
# CHECK_DIR for the results
set mode $env(CHECK_MODE)
set corner $env(CHECK_CORNER)
set model_file $env(CHECK_LIBERTY)
set out $env(CHECK_DIR)
set view [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]

set faults 0
proc fault {text} {
    if {$::faults < 20} { puts "check_liberty: FAULT $text" }
    incr ::faults
}
proc fail_now {text} {
    puts "check_liberty: FAIL $::view, $text"
    exit 1
}

if {$mode ni {func shift} || $corner ni {ss ff}} { fail_now "no view of mode $mode at corner $corner" }

# port budgets of the Bracer-ECC interface, section Ports, in ps
set port_budgets(func) {
    dfi_in      "DFI read data"  in  {dfi_rddata[*] dfi_rddata_valid}                                              550
    lookup_in   "lookup"         in  {lk_valid lk_data[*]}                                                         400
    lookup_out  "lk_ready"       out {lk_ready}                                                                    400
    return_out  "read return"    out {rr_valid rr_data[*] rr_id[*] rr_status[*]}                                   450
    return_in   "rr_ready"       in  {rr_ready}                                                                    450
    ahb_in      "AHB"            in  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} 800
    ahb_out     "AHB"            out {ahb_hreadyout ahb_hresp ahb_hrdata[*]}                                       800
    irq_out     "irq"            out {irq}                                                                         800
    mreset_in   "mrst_n"         in  {mrst_n}                                                                      500
    hreset_in   "hrst_n"         in  {hrst_n}                                                                      1000
}
# under the tester every port has 4 ns of the 10 ns cycle outside the block
set port_budgets(shift) {
    mclk_in     "mclk inputs"    in  {dfi_rddata[*] dfi_rddata_valid lk_valid lk_data[*] rr_ready mrst_n}          4000
    mclk_out    "mclk outputs"   out {lk_ready rr_valid rr_data[*] rr_id[*] rr_status[*]}                          4000
    hclk_in     "hclk inputs"    in  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hrst_n} 4000
    hclk_out    "hclk outputs"   out {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}                                   4000
    scan_in     "scan_in"        in  {scan_in[*]}                                                                  4000
    scan_out    "scan_out"       out {scan_out[*]}                                                                 4000
    scan_en     "scan_en"        in  {scan_en}                                                                     4000
}
set budgets $port_budgets($mode)

# the model, read as text so that a line that is not understood fails the check
if {![file readable $model_file]} { fail_now "cannot read $model_file" }
set channel [open $model_file]
set lines [split [read $channel] "\n"]
close $channel

proc store_table {} {
    global timing table table_template values
    set numbers [lmap value [split [string map {\" "" \\ "" " " ""} [string range $values 0 end-2]] ","] { string trim $value }]
    dict set timing tables $table [list $table_template $numbers]
    set values ""
}
set templates {}
set pins {}
set stack {}
set values ""
set number 0
foreach line $lines {
    incr number
    set line [string trim $line]
    if {$values ne ""} {
        append values $line
        if {[string match "*);" $line]} { store_table }
        continue
    }
    if {$line eq "" || [string match {/\**\*/} $line]} continue
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
        lappend stack $group
        switch $group {
            library { set library $name }
            cell { set cell $name }
            lu_table_template { set template $name; dict set templates $name {} }
            pin { set pin $name; dict set pins $pin {direction {} clock false capacitance 0 timings {}} }
            timing { set timing {related {} type {} early 0 tables {}} }
            default {
                if {[lindex $stack end-1] eq "timing"} { set table $group; set table_template $name }
            }
        }
        continue
    }
    if {$line eq "\}"} {
        set group [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$group eq "timing"} { dict with pins $pin { lappend timings $timing } }
        continue
    }
    if {[regexp {^values\s*\((.*)$} $line -> rest]} {
        set values $rest
        if {[string match "*);" $line]} { store_table }
        continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
        set group [lindex $stack end]
        if {$group eq "lu_table_template" && [string match variable_* $key]} { dict set templates $template $key $value }
        if {$group eq "pin" && $key eq "direction"} { dict set pins $pin direction $value }
        if {$group eq "pin" && $key eq "clock"} { dict set pins $pin clock $value }
        if {$group eq "pin" && $key eq "capacitance"} { dict set pins $pin capacitance $value }
        if {$group eq "timing" && $key eq "related_pin"} { dict set timing related $value }
        if {$group eq "timing" && $key eq "timing_type"} { dict set timing type $value }
        # the writer marks the early arcs of a pin with an sdf_cond
        if {$group eq "timing" && $key eq "sdf_cond"} { dict set timing early 1 }
        continue
    }
    if {[regexp {^(index_\d)\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> key value]} {
        dict set templates $template $key [split $value ","]
        continue
    }
    if {[regexp {^\w+\s*\(.*\)\s*;$} $line]} continue
    fault "model line $number unparsed: $line"
}
if {[llength $stack]} { fault "model ends inside [join $stack /]" }
if {![dict size $pins]} { fail_now "no pins in $model_file" }
# a view of another mode or corner would pass most of the comparison below
set design $env(DESIGN_TOP)
if {![info exists library] || $library ne "${design}_$view"} { fault "the model is no library ${design}_$view" }
if {![info exists cell] || $cell ne $design} { fault "the model has no cell $design" }

# table lookup, linear between the index points and beyond the last two
proc interpolate {axis values x} {
    if {[llength $axis] == 1} { return [lindex $values 0] }
    set i 0
    while {$i < [llength $axis] - 2 && $x > [lindex $axis $i+1]} { incr i }
    set x0 [lindex $axis $i]
    set x1 [lindex $axis $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}
}
proc lookup {table point} {
    lassign $table name values
    if {$name eq "scalar"} { return [lindex $values 0] }
    set template [dict get $::templates $name]
    set x1 [dict get $point [dict get $template variable_1]]
    set axis1 [dict get $template index_1]
    if {![dict exists $template variable_2]} { return [interpolate $axis1 $values $x1] }
    set x2 [dict get $point [dict get $template variable_2]]
    set axis2 [dict get $template index_2]
    set width [llength $axis2]
    set column {}
    for {set row 0} {$row < [llength $axis1]} {incr row} {
        lappend column [interpolate $axis2 [lrange $values [expr {$row * $width}] [expr {$row * $width + $width - 1}]] $x2]
    }
    interpolate $axis1 $column $x1
}

# the routed database at this corner, with the model's constraints
if {$corner eq "ff"} { set libs $env(FLOW_FAST_LIBS) } else { set libs $env(FLOW_CELL_LIBS) }
foreach lib [concat $libs $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $env(FLOW_INPUT)
source $env(FLOW_VIEW_TIMING)
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules

set source [open [expr {$mode eq "shift" ? $env(SHIFT_SDC) : $env(FLOW_SDC)}]]
set sdc_lines [split [read $source] "\n"]
close $source
set model_sdc $out/model_$view.sdc
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not $sdc_lines "set_driving_cell *"] "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] [get_name $clock] }
}

proc worst_end {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    return $worst
}

# margins against the budgets, with the full constraints
foreach {group label direction patterns budget} $budgets {
    set ports [get_ports $patterns]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set setup [worst_end $side $ports -path_delay max]
    set hold [worst_end $side $ports -path_delay min]
    if {$setup eq "" || $hold eq ""} { fault "no timed path at the $group ports"; continue }
    set end_pin [get_property $setup [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
    with_output_to_variable report [list report_checks $side $end_pin -path_delay max -digits 3]
    if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+\\S+\\s+\\S*\\s*${direction}put external delay" $report -> external]} {
        fault "no external delay in the report of the $group ports"
    } elseif {abs(abs($external) - $budget) > 0.001} {
        fault "$group ports have an external delay of $external ps, the budget is $budget ps"
    }
    dict set margins $group [list $direction [llength $ports] $budget [get_property $setup slack] [get_property $hold slack]]
}

# Port figures as the model gives them. An input's setup is the capture edge less the slack
# and the arrival at the port, and its hold the arrival at the port less the hold slack; both
# count the derates but not the clock uncertainty, which the parent applies. An output's
# delays are its arrivals from the clock port's edge without derates, since the parent derates
# the model's arcs itself. Found by writing a model of a two-register netlist with and without
# uncertainty and derates.
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
}
proc port_arrival {end} { get_property [lindex [get_property $end points] 0] arrival }
proc input_figures {name clock} {
    set setup [worst_end -from [get_ports $name] -to $clock -path_delay max]
    set hold [worst_end -from [get_ports $name] -to $clock -path_delay min]
    if {$setup eq "" || $hold eq ""} { return {} }
    set launch [get_property $setup startpoint_clock]
    if {[get_property $launch period] != [get_property $clock period]} {
        fault "$name is timed from [get_name $launch] to [get_name $clock], whose edges this check does not pair"
        return {}
    }
    set edge [get_property $clock period]
    list setup [expr {$edge - [get_property $setup slack] - [port_arrival $setup]}] \
        hold [expr {[port_arrival $hold] - [get_property $hold slack]}]
}
set inputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name] || [get_property $port direction] ne "input"} continue
    lappend inputs $name
}
set figures {}
foreach name $inputs {
    dict set figures $name {}
    set start [worst_end -from [get_ports $name] -path_delay max]
    if {$start eq ""} continue
    set launch [get_property $start startpoint_clock]
    set figure [input_figures $name $launch]
    if {[llength $figure]} { dict set figures $name [get_name $launch] $figure }
}

# A Liberty arc carries no exception, and the writer gives an input's arcs to another clock as
# if the two clocks were related. Those arcs are compared with the crossing exceptions taken off.
# The parent must apply the mode's own exceptions to them (shift: scan_en to hclk at most 10 ns,
# no hold check).
set crossings {}
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch eq $capture} continue
        unset_path_exceptions -from $launch -to $capture
        unset_path_exceptions -from [all_inputs] -to $capture
    }
}
foreach name $inputs {
    foreach clock [all_clocks] {
        if {[dict exists $figures $name [get_name $clock]]} continue
        set figure [input_figures $name $clock]
        if {![llength $figure]} continue
        dict set figures $name [get_name $clock] $figure
        lappend crossings "$name>[get_name $clock]"
    }
}
unset_timing_derate
foreach port [all_outputs] {
    set name [get_full_name $port]
    set late [worst_end -to $port -path_delay max]
    set early [worst_end -to $port -path_delay min]
    dict set figures $name {}
    if {$late eq "" || $early eq ""} continue
    with_output_to_variable report [list report_net [get_full_name [get_nets -of_objects $port]]]
    if {![regexp -line {output port pin (\S+)} $report -> load]} { fault "no load on $name"; continue }
    dict set figures $name [get_name [get_property $late startpoint_clock]] [list load $load \
        late [get_property $late arrival] early [get_property $early arrival]]
}

# the model against the database, port by port
set listing [open $out/ports_$view.txt w]
puts $listing [format "%-20s %-6s %-5s %10s %10s" port clock kind model database]
set untimed {}
set compared 0
set worst_gap 0.0
set worst_port ""
proc compare {port kind model database} {
    set gap [expr {abs($model - $database)}]
    puts $::listing [format "%-20s %-6s %-5s %10.2f %10.2f" $port $::clock $kind $model $database]
    incr ::compared
    if {$gap > $::worst_gap} { set ::worst_gap $gap; set ::worst_port "$port $kind" }
    if {$gap > max(1.0, 0.01 * abs($database))} {
        fault [format "%s %s is %.2f ps in the model and %.2f ps in the database" $port $kind $model $database]
    }
}
set block [ord::get_db_block]
set signal_ports 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
    incr signal_ports
    if {![dict exists $pins $name]} { fault "no pin $name in the model"; continue }
    set pin [dict get $pins $name]
    if {[dict get $pin direction] ne $direction} { fault "$name is [dict get $pin direction] in the model"; continue }
    set timings [dict get $pin timings]

    if {[dict exists $clock_ports $name]} {
        if {[dict get $pin clock] ne "true"} { fault "clock port $name is no clock pin in the model" }
        set types [lmap timing $timings { dict get $timing type }]
        if {"max_clock_tree_path" ni $types || "min_clock_tree_path" ni $types} { fault "clock port $name has no insertion delay in the model" }
        continue
    }

    set by_clock [dict get $figures $name]
    if {![dict size $by_clock]} {
        if {[llength $timings]} { fault "$name has arcs in the model but no timed path in the database" }
        lappend untimed $name
        continue
    }
    set kinds {}
    foreach timing $timings {
        set related [dict get $timing related]
        if {![dict exists $clock_ports $related] || ![dict exists $by_clock [dict get $clock_ports $related]]} {
            fault "$name has an arc from $related, the database times it only to [join [dict keys $by_clock] {, }]"
            continue
        }
        set clock [dict get $clock_ports $related]
        set figure [dict get $by_clock $clock]
        set type [dict get $timing type]
        if {$direction eq "input" && $type in {setup_rising hold_rising}} {
            set kind [lindex [split $type _] 0]
            set point {related_pin_transition 0 constrained_pin_transition 0}
            set value [tcl::mathfunc::max {*}[lmap {table data} [dict get $timing tables] {
                if {$table ni {rise_constraint fall_constraint}} continue
                lookup $data $point
            }]]
        } elseif {$direction eq "output" && $type eq "rising_edge"} {
            set kind [expr {[dict get $timing early] ? "early" : "late"}]
            # the model's own pin capacitance stands for the wire inside, and counts in the net
            set total [expr {[dict get $figure load] + [dict get $pin capacitance]}]
            set point [list input_net_transition 0 total_output_net_capacitance $total]
            set delays [lmap {table data} [dict get $timing tables] {
                if {$table ni {cell_rise cell_fall}} continue
                lookup $data $point
            }]
            set value [expr {$kind eq "late" ? [tcl::mathfunc::max {*}$delays] : [tcl::mathfunc::min {*}$delays]}]
        } else {
            fault "$name has a $type arc, which this check does not read"
            continue
        }
        if {[dict exists $kinds $clock $kind]} { fault "$name has two $kind arcs from $related"; continue }
        dict set kinds $clock $kind $value
    }
    set expected [expr {$direction eq "input" ? {setup hold} : {late early}}]
    dict for {clock figure} $by_clock {
        foreach kind $expected {
            if {![dict exists $kinds $clock $kind]} { fault "$name has no $kind arc from $clock in the model"; continue }
            compare $name $kind [dict get $kinds $clock $kind] [dict get $figure $kind]
        }
    }
}
dict for {name pin} $pins {
    if {![llength [get_ports -quiet $name]]} { fault "model pin $name is not a port of the design" }
}
close $listing

# margins of this view, and with the slow corner's of the same mode the table for the
# integration notes
set rows [open $out/margins_$view.txt w]
dict for {group row} $margins { puts $rows "$group $row" }
close $rows
set slow_view [expr {$mode eq "func" ? "ss" : "${mode}_ss"}]
if {$corner eq "ff"} {
    if {![file readable $out/margins_$slow_view.txt]} { fault "no margins of $slow_view in $out" } else {
        set channel [open $out/margins_$slow_view.txt]
        set slow {}
        foreach line [split [string trim [read $channel]] "\n"] { dict set slow [lindex $line 0] [lrange $line 1 end] }
        close $channel
        set table [open $out/[expr {$mode eq "func" ? "port_margins.rst" : "port_margins_$mode.rst"}] w]
        set rule "=============  =====  =====  ========  ==========  =========="
        puts $table $rule
        puts $table "Ports          Dir    Count  Budget    Setup SS    Hold FF"
        puts $table $rule
        foreach {group label direction patterns budget} $budgets {
            if {![dict exists $slow $group] || ![dict exists $margins $group]} { fault "no margin of the $group ports"; continue }
            lassign [dict get $slow $group] direction count budget setup
            puts $table [format "%-13s  %-5s  %5d  %5d ps  %7.1f ps  %7.1f ps" $label $direction $count $budget $setup [lindex [dict get $margins $group] 4]]
        }
        puts $table $rule
        close $table
    }
}

set summary [format "%d figures of %d signal ports within 1%% or 1 ps (largest gap %.2f ps, %s), %d ports without paths: %s" \
    $compared $signal_ports $worst_gap $worst_port [llength $untimed] [join $untimed " "]]
if {[llength $crossings]} { append summary "; compared without crossing exceptions: [join $crossings { }]" }
dict for {group row} $margins {
    lassign $row direction count budget setup hold
    puts [format "check_liberty: %s %s margin setup %.1f ps, hold %.1f ps against %d ps" $view $group $setup $hold $budget]
}
if {$faults} {
    puts "check_liberty: FAIL $view, $faults faults; $summary"
    exit 1
}
puts "check_liberty: PASS $view, $summary"
