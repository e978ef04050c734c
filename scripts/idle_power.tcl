package require json

foreach lib $env(POWER_LIBS) {
    read_liberty $lib
}
read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(POWER_DEF)
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]

# routed parasitics, extracted here and read back into timing
set reports $env(POWER_DIR)
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/power.spef
read_spef $reports/power.spef

proc fail {message} {
    puts "idle_power: FAIL, $message"
    exit 1
}

# Pins that the simulation did not reach would take the default activity and hide the
# window's own figure, so nearly all of them must come from the activity file.
proc annotated_share {report} {
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set total 0
    set annotated 0
    foreach line $lines {
        if {[regexp {^(\S+)\s+(\d+)\s*$} $line -> kind count]} {
            incr total $count
            if {$kind eq "saif"} {
                incr annotated $count
            }
        }
    }
    if {$total == 0} {
        return 0.0
    }
    return [expr {100.0 * $annotated / $total}]
}

# standard cells only, the macros' own figure set aside
proc window_power {name saif} {
    set reports $::env(POWER_DIR)
    if {![file exists $saif]} {
        fail "no activity $saif"
    }
    read_saif -scope $::env(POWER_SCOPE) $saif
    report_activity_annotation > $reports/${name}_annotation.txt
    set share [annotated_share $reports/${name}_annotation.txt]
    puts [format "idle_power: %s window, %.1f%% of pins annotated" $name $share]
    if {$share < $::env(POWER_MIN_ANNOTATED_PCT)} {
        fail [format "%s window has only %.1f%% of pins annotated" $name $share]
    }
    report_power -digits 5 > $reports/${name}_power.txt
    report_power -digits 5 -format json > $reports/${name}_power.json

    set file [open $reports/${name}_power.json]
    set groups [json::json2dict [read $file]]
    close $file
    set total [dict get $groups Total total]
    set macros [dict get $groups Macro total]
    set pads [dict get $groups Pad total]
    return [list [expr {($total - $macros - $pads) * 1e3}] [expr {$macros * 1e3}]]
}

lassign [window_power full $env(POWER_FULL_SAIF)] full_mw full_macro_mw
lassign [window_power idle $env(POWER_IDLE_SAIF)] idle_mw idle_macro_mw

puts [format "idle_power: full load %.3f mW standard cells (%.3f mW macros)" $full_mw $full_macro_mw]
puts [format "idle_power: idle %.3f mW standard cells (%.3f mW macros)" $idle_mw $idle_macro_mw]
if {$full_mw <= 0} {
    fail "no full-load power"
}
set ratio [expr {100.0 * $idle_mw / $full_mw}]
set limit $env(POWER_IDLE_MAX_PCT)
puts [format "idle_power: idle is %.2f%% of full load, limit %s%%" $ratio $limit]
if {$ratio > $limit} {
    fail [format "idle at %.2f%% of full load" $ratio]
}
puts "idle_power: PASS"
