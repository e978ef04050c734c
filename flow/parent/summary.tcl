set report_dir $::env(PARENT_DIR)
set netlist $::env(PARENT_NETLIST)
set top $::env(DESIGN_TOP)
set modes {func shift}
set corners {ss ff}

set lines {}
set failed {}
proc fail {item} {
    lappend ::failed $item
}

# each report line must be one that is known
proc read_report {name patterns} {
    set path $::report_dir/$name
    if {![file exists $path]} {
        fail "missing report $name"
        return {missing 1}
    }
    set file [open $path]
    set text [read -nonewline $file]
    close $file
    set found {}
    foreach line [split $text "\n"] {
        set known 0
        foreach {key pattern} $patterns {
            if {[regexp $pattern $line -> value]} {
                dict lappend found $key $value
                set known 1
                break
            }
        }
        if {!$known} {
            fail "unparsed line in $name: $line"
        }
    }
    return $found
}
proc count {report key name} {
    if {[dict exists $report missing]} {
        return "no report"
    }
    if {![dict exists $report $key]} {
        fail "no $key in $name"
        return "missing"
    }
    return [lindex [dict get $report $key] 0]
}

# layout
set physical [read_report physical.rpt {
    nets {^signal nets: (\d+)$}
    unreached {^unreached pins: (\d+)$}
    open {^open nets: (\d+)$}
    violations {^router violations: (\d+|not routed)$}
    supply {^supply pins: (\d+)$}
    unconnected {^unconnected supply pins: (\d+)$}
    foreign {^grid shapes over the block off its straps: (\d+)$}
    off_edge {^pins off their interface edge: (\d+)$}
    detail {^(unreached|open|unconnected supply|obstructed strap|off strap|off edge): }
}]
foreach {key label} {
    unreached {unreached pins}
    open {open nets}
    violations {router violations}
    unconnected {unconnected supply pins}
    foreign {grid shapes over the block off its straps}
    off_edge {block pins off their interface edge}
} {
    set value [count $physical $key physical.rpt]
    set text "$label: $value"
    if {$key eq "unconnected" && [dict exists $physical supply]} {
        append text " of [lindex [dict get $physical supply] 0]"
    }
    lappend lines $text
    if {$value ne "0" && ![dict exists $physical missing]} {
        fail $label
    }
}

# timing, by mode over both corners
set timing_patterns {
    view {^view: (.+)$}
    view_faults {^view faults: (\d+)$}
    without {^pins without arcs: (\d+)$}
    unconstrained {^unconstrained endpoints: (\d+)$}
    setup {^worst setup slack: (-?[0-9.]+|none) ps$}
    hold {^worst hold slack: (-?[0-9.]+|none) ps$}
    view_fault {^view fault: (.+)$}
    without_pin {^without arcs: (\S+)}
    unconstrained_pin {^unconstrained: (\S+) }
    group {^(group [^:]+: setup (-?[0-9.]+|none) ps, hold (-?[0-9.]+|none) ps)$}
}
set fault_lines $::env(PARENT_FAULT_LINES)
set slack_lines {}
foreach mode $modes {
    set view_faults {}
    set without {}
    set unconstrained {}
    set log_faults 0
    set missing {}
    foreach corner $corners {
        set name timing_${mode}_$corner.rpt
        set report [read_report $name $timing_patterns]
        if {[dict exists $report missing]} {
            lappend missing $name
            lappend slack_lines "worst slack ($mode $corner): no report"
            continue
        }
        foreach key {view_faults without unconstrained setup hold} {
            count $report $key $name
        }
        if {[dict exists $report view_fault]} {
            lappend view_faults {*}[dict get $report view_fault]
        }
        if {[dict exists $report without_pin]} {
            lappend without {*}[dict get $report without_pin]
        }
        if {[dict exists $report unconstrained_pin]} {
            lappend unconstrained {*}[dict get $report unconstrained_pin]
        }
        foreach check {setup hold} {
            set value [expr {[dict exists $report $check] ? [lindex [dict get $report $check] 0] : "none"}]
            dict set slacks $check $value
            if {$value eq "none" || $value < 0} {
                fail "$check slack of $mode $corner"
            }
        }
        lappend slack_lines "worst slack ($mode $corner): setup [dict get $slacks setup] ps, hold [dict get $slacks hold] ps"

        # objects not found and endpoints left open, as the timer words them
        set log $report_dir/timing_${mode}_$corner.log
        if {![file exists $log]} {
            fail "missing log timing_${mode}_$corner.log"
            continue
        }
        set file [open $log]
        foreach line [split [read $file] "\n"] {
            if {[regexp -- $fault_lines $line]} {
                incr log_faults
            }
        }
        close $file
    }
    set view_faults [lsort -unique $view_faults]
    set without [lsort -unique $without]
    set unconstrained [lsort -unique $unconstrained]

    if {[llength $missing]} {
        foreach label {{pins without arcs} {unconstrained endpoints} {constraint faults in the timer's log}} {
            lappend lines "$label ($mode): no report ([join $missing {, }])"
        }
        continue
    }
    set text "pins without arcs ($mode): [llength $without]"
    if {[llength $without]} {
        append text " ([join [lrange $without 0 4] {, }][expr {[llength $without] > 5 ? ", ..." : ""}])"
    }
    foreach fault $view_faults {
        append text ", $fault"
    }
    lappend lines $text
    if {[llength $without] || [llength $view_faults]} {
        fail "pins without arcs ($mode)"
    }
    lappend lines "unconstrained endpoints ($mode): [llength $unconstrained]"
    if {[llength $unconstrained]} {
        fail "unconstrained endpoints ($mode)"
    }
    lappend lines "constraint faults in the timer's log ($mode): $log_faults"
    if {$log_faults} {
        fail "constraint faults ($mode)"
    }
}
lappend lines {*}$slack_lines

# the list of pins without timing, against the netlist
set untimed {}
set file [open $::env(PARENT_UNTIMED)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^(\S+)\s+(\S+)\s+(held|unread|constant)\s+(.+)$} $line -> pin modes kind reason]} {
        dict set untimed $pin [list $modes $kind]
    } else {
        fail "unread line in $::env(PARENT_UNTIMED): $line"
    }
}
close $file

if {$netlist eq "none"} {
    lappend lines "untimed pins: [dict size $untimed] listed, not checked against a netlist (PARENT_NETLIST=none)"
} elseif {![file exists $netlist]} {
    lappend lines "untimed pins: [dict size $untimed] listed, no netlist $netlist"
    fail "no netlist $netlist"
} else {
    # connections of the top module, net by net
    set file [open $netlist]
    set text [read $file]
    close $file
    if {![regexp -indices "\nmodule $top \\(" "\n$text" start]} {
        fail "no module $top in $netlist"
        set text ""
    } else {
        set text [string range $text [lindex $start 0] [string first endmodule $text [lindex $start 0]]]
    }
    set loads {}
    set drivers {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
            dict lappend drivers $left $right
            dict lappend loads $right [list assign $left]
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> cell instance connections]} continue
        if {$cell in {input output inout wire module}} continue
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $connections] {
            dict lappend loads $net [list $cell $pin $instance]
            dict lappend drivers $net [list $cell $pin $instance]
        }
    }

    # An unread input reaches nothing, or only buffers and inverters whose outputs reach
    # nothing. A constant output is driven by a tie cell or a constant.
    proc reaches_logic {net seen} {
        if {![dict exists $::loads $net] || $net in $seen} {
            return 0
        }
        lappend seen $net
        foreach load [dict get $::loads $net] {
            lassign $load cell pin instance
            if {[regexp {^(BUF|INV|HB)} $cell] && $pin eq "A"} {
                foreach other [dict get $::instance_nets $instance] {
                    if {[lindex $other 0] eq "Y" && [reaches_logic [lindex $other 1] $seen]} {
                        return 1
                    }
                }
                continue
            }
            return 1
        }
        return 0
    }
    set instance_nets {}
    dict for {net entries} $loads {
        foreach entry $entries {
            if {[llength $entry] == 3} {
                dict lappend instance_nets [lindex $entry 2] [list [lindex $entry 1] $net]
            }
        }
    }
    set disagree {}
    dict for {pin entry} $untimed {
        lassign $entry modes kind
        switch $kind {
            unread {
                if {[reaches_logic $pin {}]} {
                    lappend disagree "$pin is read"
                }
            }
            constant {
                set tied 0
                if {[dict exists $drivers $pin]} {
                    foreach driver [dict get $drivers $pin] {
                        if {[string match TIE* [lindex $driver 0]] || [regexp {^\d*'[bh][01]+$} $driver]} {
                            set tied 1
                        }
                    }
                }
                if {!$tied} {
                    lappend disagree "$pin is not tied"
                }
            }
            held {
                foreach mode [split $modes ,] {
                    set file [open $::env(PARENT_SDC_DIR)/parent_$mode.sdc]
                    set sdc [read $file]
                    close $file
                    set held 0
                    foreach line [split $sdc "\n"] {
                        if {[string match "set_case_analysis *" $line] && [string first "\[get_ports $pin\]" $line] > 0} {
                            set held 1
                        }
                    }
                    if {!$held} {
                        lappend disagree "$pin is not held in parent_$mode.sdc"
                    }
                }
            }
        }
    }
    set text "untimed pins: [dict size $untimed] listed, checked against $netlist: [llength $disagree] disagree"
    if {[llength $disagree]} {
        append text " ([join $disagree {, }])"
        fail "untimed pins against the netlist"
    }
    lappend lines $text
}

if {[llength $failed]} {
    lappend lines "check_parent: FAIL, [join $failed {, }]"
} else {
    lappend lines "check_parent: PASS"
}
set file [open $report_dir/summary.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
exit [expr {[llength $failed] ? 1 : 0}]
