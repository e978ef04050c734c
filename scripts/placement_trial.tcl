# run by the layout tool on a placed database (FLOW_INPUT) with one mode's constraints
# (CHECK_SDC), writing TRIAL_REPORT; wires are estimated from the placement and clocks are ideal

# With TRIAL_ROUTED set, the same figures come from a routed database: extracted wires, the
# built tree, and budgets counted from its mean arrival.
if {[info exists env(TRIAL_ROUTED)]} {
    set ::clock_tree_built 1
}
source flow/scripts/load.tcl
if {[info exists env(TRIAL_ROUTED)]} {
    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
    set_propagated_clock [all_clocks]
    read_sdc $env(CHECK_SDC)
} else {
    estimate_parasitics -placement
}

set mode [expr {[string match *shift* [file tail $env(CHECK_SDC)]] ? "shift" : "func"}]
set report [open $env(TRIAL_REPORT) w]
proc line {text} {
    puts $::report $text
    puts "placement_trial: $text"
}

# the timer's commands give seconds, path properties the constraints' ps
proc ps {value} {
    format %.1f [expr {$value * 1e12}]
}

# worst setup slack, its total and the endpoints that miss
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set worst [sta::worst_slack_cmd max]
line [format "mode %s worst setup %s ps, tns %s ps, endpoints below 0: %d" $mode [ps $worst] \
    [ps [sta::total_negative_slack_cmd max]] [llength $paths]]

# port groups, setup and hold
set port_groups {
    dfi_in       in  {dfi_rddata[*] dfi_rddata_valid}
    lookup_in    in  {lk_valid lk_data[*]}
    lk_ready_out out {lk_ready}
    rr_ready_in  in  {rr_ready}
    return_out   out {rr_valid rr_data[*] rr_id[*] rr_status[*]}
    mrst_in      in  {mrst_n}
    ahb_in       in  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
    ahb_out      out {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
    hrst_in      in  {hrst_n}
    irq_out      out {irq}
    scan_in      in  {scan_in[*]}
    scan_out     out {scan_out[*]}
}
foreach {group direction patterns} $port_groups {
    set ports [get_ports $patterns]
    set figures {}
    foreach delay {max min} {
        if {$direction eq "in"} {
            set group_paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
        } else {
            set group_paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
        }
        if {[llength $group_paths]} {
            lappend figures [format %.1f [get_property [lindex $group_paths 0] slack]]
        } else {
            lappend figures none
        }
    }
    line [format "port %-13s setup %8s  hold %8s" $group {*}$figures]
}

# registers by stage: an endpoint's name without bit index and mapping suffix
proc stage_of {pin} {
    set name [get_full_name $pin]
    regsub {/[A-Z]+[0-9]*$} $name {} name
    regsub {\$_.*$} $name {} name
    regsub -all {\[[0-9]+\]$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}
set stages {}
set near [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100]
foreach path $near {
    set end [get_property $path endpoint]
    set stage [stage_of $end]
    set slack [get_property $path slack]
    set start [stage_of [get_property $path startpoint]]
    if {![dict exists $stages $stage]} {
        dict set stages $stage [list $slack 0 $start]
    }
    lassign [dict get $stages $stage] worst_stage count from
    if {$slack < $worst_stage} {
        set worst_stage $slack
        set from $start
    }
    dict set stages $stage [list $worst_stage [expr {$count + 1}] $from]
}
line [format "endpoints within 100 ps: %d in %d register groups" [llength $near] [dict size $stages]]
set ranked [lsort -real -index 1 [lmap {stage figures} $stages {list $stage [lindex $figures 0] {*}[lrange $figures 1 end]}]]
foreach entry [lrange $ranked 0 29] {
    lassign $entry stage slack count from
    line [format "stage %-48s worst %7.1f ps, %5d endpoints within 100 ps, worst from %s" $stage $slack $count $from]
}

# threshold voltage mix and leakage at the slow corner, standard cells apart from the memories
set block [ord::get_db_block]
set count 0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    incr count
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
}
line [format "instances %d: LVT %d, RVT %d, SLVT %d (%.2f%%)" $count [dict get $flavours L] \
    [dict get $flavours R] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $count}]]
with_output_to_variable power {report_power}
set total ""
set macro ""
foreach row [split $power "\n"] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)} $row -> internal switching leakage]} { set total $leakage }
    if {[regexp {^Macro\s+(\S+)\s+(\S+)\s+(\S+)} $row -> internal switching leakage]} { set macro $leakage }
}
if {$total eq "" || $macro eq ""} {
    line "no leakage in the power report"
    close $report
    exit 1
}
line [format "leakage at ss, standard cells: %.3f mW (memories %.3f mW apart)" \
    [expr {($total - $macro) * 1e3}] [expr {$macro * 1e3}]]
close $report
