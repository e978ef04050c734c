source flow/settings.tcl

# one corner a session, so that a model never mixes the corners' delays
set kind $env(VIEWS_KIND)
if {$kind in {ff shift_ff}} {
    set libs $env(FLOW_FAST_LIBS)
} else {
    set libs $env(FLOW_CELL_LIBS)
}
foreach lib [concat $libs $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $env(FLOW_INPUT)
source $env(FLOW_VIEW_TIMING)

set design $env(DESIGN_TOP)
set views $env(VIEWS_DIR)
set ::clock_tree_built 1

# The writers stamp a first comment line with their own version. The released views start with
# a line of ours in its place, so that a rebuilt file equals the committed one.
proc replace_stamp {path comment} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[regexp {^(#|/\*)[^\n]*\n} $text first]} {
        set text [string range $text [string length $first] end]
    }
    set channel [open $path w]
    puts -nonewline $channel "$comment\n$text"
    close $channel
}

if {$kind eq "physical"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    replace_stamp $views/$design.lef "# written by make views"
    source flow/scripts/abstract_lef.tcl

    # fill and taps carry no logic
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            dict set physical [$master getName] 1
        }
    }
    write_verilog -remove_cells [dict keys $physical] $views/$design.v

    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/$design.spef
    exit
}

# each mode's constraints with the budgets' clock arrivals resolved against the extracted layout
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
if {$kind in {func shift}} {
    read_sdc [expr {$kind eq "shift" ? $env(SHIFT_SDC) : $env(FLOW_SDC)}]
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $views/${design}_$kind.sdc
    exit
}

# The board's driving cell would be counted into every arc of the model, so the timing views
# are written from a copy of the mode's constraints without it.
if {$kind ni {ss ff shift_ss shift_ff}} {
    puts "Error: no timing view of kind $kind"
    exit 1
}
set mode_sdc [expr {[string match shift_* $kind] ? $env(SHIFT_SDC) : $env(FLOW_SDC)}]
set source [open $mode_sdc]
set lines [split [read $source] "\n"]
close $source
set model_sdc $views/${design}_model_$kind.sdc
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not $lines "set_driving_cell *"] "\n"]
close $copy

read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$kind -cell_name $design $views/${design}_$kind.lib
replace_stamp $views/${design}_$kind.lib "/* written by make views */"
