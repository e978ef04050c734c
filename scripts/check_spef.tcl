#!/usr/bin/env tclsh
# usage: check_spef.tcl PARASITICS.spef NETLIST.v CELLS.lef...

if {[llength $argv] < 3} {
    puts stderr "usage: check_spef.tcl PARASITICS.spef NETLIST.v CELLS.lef..."
    exit 2
}
set spef_file [lindex $argv 0]
set netlist_file [lindex $argv 1]
set lef_files [lrange $argv 2 end]

set faults 0
proc fault {text} {
    if {$::faults < 20} { puts "check_spef: FAULT $text" }
    incr ::faults
}
proc fail_now {text} {
    puts "check_spef: FAIL, $text"
    exit 1
}
foreach file [concat $spef_file $netlist_file $lef_files] {
    if {![file readable $file]} { fail_now "cannot read $file" }
}

# output pins of the cells and macros
set outputs {}
foreach file $lef_files {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s*DIRECTION\s+OUTPUT} $line]} {
            dict set outputs $macro/$pin 1
            dict set outputs $macro/[regsub {\[\d+\]$} $pin ""] 1
        }
    }
    close $channel
}
if {![dict size $outputs]} { fail_now "no output pins in [join $lef_files {, }]" }

# nets of the netlist and the pins on each; a port counts as a pin
set channel [open $netlist_file]
set text [read $channel]
close $channel
set pins {}
set instances 0
set number 0
proc net_name {token} { string trimleft $token "\\" }
foreach statement [lrange [split $text ";"] 1 end] {
    incr number
    set statement [string trim $statement]
    if {$statement eq "" || $statement eq "endmodule"} continue
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> kind msb lsb name]} {
        set name [net_name $name]
        if {$msb eq ""} {
            set bits [list $name]
        } else {
            set bits {}
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend bits "$name\[$bit\]" }
        }
        foreach bit $bits {
            if {![dict exists $pins $bit]} { dict set pins $bit {} }
            if {$kind ne "wire"} { dict lappend pins $bit port }
        }
        continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> cell instance connections]} {
        fault "netlist statement $number unparsed: [string range $statement 0 80]"
        continue
    }
    incr instances
    foreach {all pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
        foreach token [regexp -all -inline {\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[^\s{},]+} $expression] {
            if {[regexp {^\d+'} $token]} continue
            if {![regexp {^(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)$} $token]} { fault "$instance/$pin connects to $token"; continue }
            set net [net_name $token]
            if {![dict exists $pins $net]} { fault "$instance/$pin connects to the undeclared $net"; continue }
            dict lappend pins $net [expr {[dict exists $outputs $cell/$pin] ? "output" : "input"}]
        }
    }
}
if {!$instances} { fail_now "no instances in $netlist_file" }

# nets of the parasitics, through the name map
set names {}
set spef_nets {}
set section header
set number 0
set channel [open $spef_file]
while {[gets $channel line] >= 0} {
    incr number
    if {$section eq "net" && [regexp {^\d+ \S+ \S+( \S+)?$} $line]} continue
    switch -regexp -matchvar match -- $line {
        {^$} {}
        {^\*NAME_MAP$} { set section map }
        {^\*PORTS$} { set section ports }
        {^\*D_NET (\S+) \S+$} {
            set net [lindex $match 1]
            if {[dict exists $names $net]} { set net [dict get $names $net] }
            set net [string map {\\ ""} $net]
            if {[dict exists $spef_nets $net]} { fault "net $net has two *D_NET" }
            dict set spef_nets $net 1
            set section net
        }
        {^\*(CONN|CAP|RES|END)$} {}
        {^\*[IP] \S+ [IOB]( \*[CLD] .*)?$} {}
        {^\*(\d+) (\S+)$} {
            if {$section eq "map"} { dict set names *[lindex $match 1] [lindex $match 2] } else { fault "line $number unparsed: $line" }
        }
        {^\*[A-Z_]+ .*$} { if {$section ne "header"} { fault "line $number unparsed: $line" } }
        {^\S+ [IOB]$} { if {$section ne "ports"} { fault "line $number unparsed: $line" } }
        {^\d+ \S+ \S+( \S+)?$} { if {$section ne "net"} { fault "line $number unparsed: $line" } }
        default { fault "line $number unparsed: $line" }
    }
}
close $channel
if {![dict size $spef_nets]} { fail_now "no *D_NET in $spef_file" }

# Every net with a pin must have parasitics, but for a net whose one pin is a cell's output,
# which has no wire (an unused carry or memory read bit). A net with no pin at all is only
# declared. Supply nets are in neither file.
set dangling 0
set empty 0
set expected 0
dict for {net kinds} $pins {
    if {![llength $kinds]} { incr empty; continue }
    if {$kinds eq "output"} {
        incr dangling
        if {[dict exists $spef_nets $net]} { fault "$net has no load but has parasitics" }
        continue
    }
    incr expected
    if {![dict exists $spef_nets $net]} { fault "$net ([llength $kinds] pins) has no parasitics" }
}
set foreign 0
dict for {net flag} $spef_nets {
    if {![dict exists $pins $net]} { incr foreign; fault "parasitics of $net, which is not in the netlist" }
}

set summary [format "%d nets with parasitics, %d netlist nets with a load or driver, %d nets with only an unloaded output left out, %d declared nets without pins, %d parasitic nets unknown to the netlist" \
    [dict size $spef_nets] $expected $dangling $empty $foreign]
if {$faults} {
    puts "check_spef: FAIL, $faults faults; $summary"
    exit 1
}
puts "check_spef: PASS, $summary"
