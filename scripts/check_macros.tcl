#!/usr/bin/env tclsh
# usage: check_macros.tcl WITHDRAWN... -- NETLIST_OR_DATABASE...

set split [lsearch -exact $argv --]
if {$split < 1 || $split == [llength $argv] - 1} {
    puts stderr "usage: check_macros.tcl WITHDRAWN... -- NETLIST_OR_DATABASE..."
    exit 2
}
set withdrawn [lrange $argv 0 $split-1]
set files [lrange $argv $split+1 end]

set failed 0
foreach file $files {
    if {![file readable $file]} {
        puts stderr "check_macros: cannot read $file"
        set failed 1
        continue
    }
    set fh [open $file rb]
    set text [read $fh]
    close $fh
    foreach name $withdrawn {
        if {[string first $name $text] >= 0} {
            puts stderr "check_macros: $file contains the withdrawn macro $name"
            set failed 1
        }
    }
}
if {$failed} {
    puts "check_macros: FAIL"
    exit 1
}
puts "check_macros: [llength $files] files hold none of: [join $withdrawn {, }]"
