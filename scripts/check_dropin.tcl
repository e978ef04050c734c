# usage: tclsh check_dropin.tcl RELEASED.lef NEW.lef
# The new abstract must keep the released one's outline, every pin with its direction, use,
# layer and shapes (signal pins and the M9 supply straps), and its M8 and M9 obstructions.

proc read_abstract {path} {
    set file [open $path]
    set size ""
    set pins {}
    set obstructions {}
    set pin ""
    set in_obs 0
    set layer ""
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {[^\s;]+} $line]
        switch -- [lindex $words 0] {
            SIZE { set size [lrange $words 1 3] }
            PIN {
                set pin [lindex $words 1]
                dict set pins $pin {}
            }
            DIRECTION - USE {
                if {$pin ne ""} { dict lappend pins $pin [join $words " "] }
            }
            OBS { set in_obs 1 }
            LAYER { set layer [lindex $words 1] }
            RECT {
                set shape [format "%s %.3f %.3f %.3f %.3f" $layer {*}[lrange $words 1 4]]
                if {$pin ne ""} {
                    dict lappend pins $pin $shape
                } elseif {$in_obs && $layer in {M8 M9}} {
                    lappend obstructions $shape
                }
            }
            END {
                if {$pin ne "" && [lindex $words 1] eq $pin} { set pin "" }
                if {$in_obs && [llength $words] == 1} { set in_obs 0 }
            }
        }
    }
    close $file
    if {$size eq "" || ![dict size $pins]} {
        puts "check_dropin: FAIL, $path has no SIZE or no pins"
        exit 1
    }
    dict for {name shapes} $pins { dict set pins $name [lsort $shapes] }
    return [list $size $pins [lsort $obstructions]]
}

lassign $argv released_path new_path
if {$new_path eq ""} {
    puts "check_dropin: FAIL, two abstracts needed: released and new"
    exit 1
}
lassign [read_abstract $released_path] released_size released_pins released_obs
lassign [read_abstract $new_path] new_size new_pins new_obs

set faults {}
if {$released_size ne $new_size} {
    lappend faults "outline $new_size, released $released_size"
}
dict for {name shapes} $released_pins {
    if {![dict exists $new_pins $name]} {
        lappend faults "pin $name missing"
    } elseif {[dict get $new_pins $name] ne $shapes} {
        lappend faults "pin $name: [dict get $new_pins $name], released $shapes"
    }
}
dict for {name shapes} $new_pins {
    if {![dict exists $released_pins $name]} {
        lappend faults "pin $name is new"
    }
}
if {$released_obs ne $new_obs} {
    lappend faults "M8/M9 obstructions differ: [llength $new_obs] shapes, released [llength $released_obs]"
}

set supply_shapes 0
foreach name {VDD VSS} {
    if {[dict exists $new_pins $name]} {
        incr supply_shapes [llength [lsearch -all [dict get $new_pins $name] M9*]]
    }
}
puts [format "check_dropin: %d pins, %d M9 supply straps, %d M8/M9 obstruction shapes compared with %s" \
    [dict size $released_pins] $supply_shapes [llength $released_obs] $released_path]
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "  $fault" }
    puts "check_dropin: FAIL, [llength $faults] differences"
    exit 1
}
puts "check_dropin: PASS"
