# run by the layout tool from flow/flow.mk (flow-ci), with FLOW_INPUT the placed database and
# CHECK_SDC one mode's constraints; constraints that match nothing are caught from its log
source flow/scripts/load.tcl

set faults 0
proc fault {text} {
    puts "check_placed: FAULT $text"
    incr ::faults
}

# constraints: no endpoint outside every path group
check_setup -verbose
set listing $env(FLOW_REPORTS)/unconstrained_[file rootname [file tail $env(CHECK_SDC)]].txt
report_checks -unconstrained -path_group unconstrained -group_path_count 100000 -format end > $listing
set fh [open $listing]
set open_ends [regexp -all -line {^\S+ \(output\)|^\S+/\S+ \(} [read $fh]]
close $fh
if {$open_ends} { fault "$open_ends endpoints are unconstrained, see $listing" }

# macros: inside the core, fixed, on the manufacturing grid, apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid < 1} { set grid 1 }
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "[$inst getName] leaves the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "[$inst getName] is not fixed" }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fault "[$inst getName] is off the manufacturing grid" }
}
foreach a $macros {
    foreach b $macros {
        if {[string compare [$a getName] [$b getName]] >= 0} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            fault "[$a getName] overlaps [$b getName]"
        }
    }
}

# supplies
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {!$open} { fault "[$inst getName]/[[$iterm getMTerm] getName] is not connected" }
            incr open
        }
    }
}
if {$open > 1} { fault "$open supply pins are not connected" }
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fault "no $net net"
    } else {
        check_power_grid -net $net -floorplanning
    }
}

if {$faults} {
    puts "check_placed: FAIL, $faults faults"
    exit 1
}
puts "check_placed: [llength $macros] macros legal, supplies connected"
