# run by the layout tool from flow/handoff.mk, with CHECK_NETLIST the hand-off netlist, CHECK_SDC
# one mode's hand-off constraints and CHECK_DIR for the listing; constraints that match
# nothing are caught from its log
set sdc $env(CHECK_SDC)
set mode [lindex [split [file rootname [file tail $sdc]] _] end]

set faults 0
proc fault {text} {
    puts "check_sdc: FAULT $text"
    incr ::faults
}

# the file must stand alone, with every helper already resolved
set channel [open $sdc]
set number 0
foreach line [split [read $channel] "\n"] {
    incr number
    if {[regexp {^\s*(source|proc|set|namespace|package)\s} $line] || [regexp {at_mean_arrival|mean_clock_arrival} $line]} {
        fault "$mode line $number is script, not a constraint: $line"
    }
}
close $channel

foreach lib [concat $env(FLOW_CELL_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $env(CHECK_NETLIST)
link_design $env(DESIGN_TOP)
read_sdc $sdc

# every endpoint in a path group
check_setup -verbose
set listing $env(CHECK_DIR)/unconstrained_$mode.txt
report_checks -unconstrained -path_group unconstrained -group_path_count 100000 -format end > $listing
set file [open $listing]
set open_ends [regexp -all -line {^\S+ \(output\)|^\S+/\S+ \(} [read $file]]
close $file
if {$open_ends} { fault "$open_ends endpoints are unconstrained, see $listing" }

set clocks [llength [all_clocks]]
set inputs [llength [all_inputs]]
if {!$clocks} { fault "$mode defines no clock" }
if {$faults} {
    puts "check_sdc: FAIL $mode, $faults faults"
    exit 1
}
puts "check_sdc: PASS $mode, read on the hand-off netlist with $clocks clocks and $inputs inputs, nothing unmatched, no unconstrained endpoint"
