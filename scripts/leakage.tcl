proc fail {message} {
    puts "check_leakage: FAIL, $message"
    exit 1
}

proc lookup {dictionary args} {
    set default [lindex $args end]
    set keys [lrange $args 0 end-1]
    if {[dict exists $dictionary {*}$keys]} {
        return [dict get $dictionary {*}$keys]
    }
    return $default
}

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# The reference is read before this run's own outputs are removed, since it may be one of them.
set reference ""
if {$env(LEAKAGE_REFERENCE) ne ""} {
    set reference $env(LEAKAGE_REFERENCE)
    if {![file readable $reference]} {
        fail "no reference summary $reference"
    }
    set reference_text [read_file $reference]
}
set out $env(LEAKAGE_DIR)
file delete $out/summary.txt $out/leakage.rpt

# inputs present before anything is read
set corner_libs [dict create ss $env(LEAKAGE_SS_LIBS) tt $env(LEAKAGE_TT_LIBS)]
dict for {corner libs} $corner_libs {
    if {[llength $libs] == 0} {
        fail "no $corner libraries given"
    }
    foreach lib [concat $libs $env(MACRO_LIBS)] {
        if {![file readable $lib]} {
            fail "no $corner library $lib"
        }
    }
}
foreach {what path} [list "activity file" $env(LEAKAGE_ACTIVITY) "power log" $env(LEAKAGE_POWER_LOG)] {
    if {![file readable $path]} {
        fail "no $what $path"
    }
}

# idle and full load at the typical corner, as the idle-power check gave them
set power_log [read_file $env(LEAKAGE_POWER_LOG)]
if {![regexp -line {^idle_power: full load ([0-9.]+) mW standard cells} $power_log -> full_mw]
    || ![regexp -line {^idle_power: idle ([0-9.]+) mW standard cells} $power_log -> idle_mw]
    || ![regexp -line {^idle_power: idle is ([0-9.]+)% of full load} $power_log -> idle_pct]} {
    fail "no idle and full-load figures in $env(LEAKAGE_POWER_LOG)"
}
if {![regexp -line {^idle_power: PASS} $power_log]} {
    puts "check_leakage: note, the idle-power check did not pass on this layout"
}

# slow corner for setup and leakage, typical for leakage, the memories' only view in both
define_corners ss tt
dict for {corner libs} $corner_libs {
    foreach lib [concat $libs $env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $env(FLOW_INPUT)
source $env(FLOW_VIEW_TIMING)

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/leakage.spef
read_spef $out/leakage.spef

# Port budgets follow the built tree. They count from the registers' mean clock arrival, which
# is taken on the extracted wires, as sign-off takes it.
set ::clock_tree_built 1
read_sdc $env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Leakage in these libraries depends on the input state, so the state probabilities come
# from the full-load simulation. Pins it leaves out would take a default duty instead.
if {[catch {read_saif -scope $env(LEAKAGE_SCOPE) $env(LEAKAGE_ACTIVITY)} message]} {
    fail "activity file $env(LEAKAGE_ACTIVITY) not read: $message"
}
report_activity_annotation > $out/annotation.txt
set pins_total 0
set pins_annotated 0
foreach line [split [read_file $out/annotation.txt] "\n"] {
    if {[regexp {^(\S+)\s+(\d+)\s*$} $line -> kind count]} {
        incr pins_total $count
        if {$kind eq "saif"} {
            incr pins_annotated $count
        }
    }
}
if {$pins_total == 0} {
    fail "no pin counts in the activity annotation report"
}
set annotated_pct [expr {100.0 * $pins_annotated / $pins_total}]
if {$annotated_pct < $env(LEAKAGE_MIN_ANNOTATED_PCT)} {
    fail [format "only %.1f%% of pins annotated from %s, %s%% needed" $annotated_pct $env(LEAKAGE_ACTIVITY) $env(LEAKAGE_MIN_ANNOTATED_PCT)]
}

# group totals of each corner in mW
proc group_leakage {corner} {
    set report $::env(LEAKAGE_DIR)/power_$corner.txt
    report_power -scene $corner -digits 6 > $report
    set groups {}
    foreach line [split [read_file $report] "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            if {![string is double -strict $leakage]} {
                fail "unreadable leakage '$leakage' of $group in $report"
            }
            dict set groups $group [expr {$leakage * 1e3}]
        }
    }
    foreach group {Total Macro Pad} {
        if {![dict exists $groups $group]} {
            fail "no $group leakage in $report"
        }
    }
    return $groups
}

set groups [dict create]
foreach corner {ss tt} {
    dict set groups $corner [group_leakage $corner]
}

set block [ord::get_db_block]
set insts [$block getInsts]

proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB)} $master]
}

proc sinks {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend result $iterm
        }
    }
    return $result
}

proc output_nets {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend result [$iterm getNet]
        }
    }
    return $result
}

# clock nets, by signal type and by the timer
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets $net 1
    }
}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets $net 1
}

# Unit of each standard cell. Clock tree: clock gates and cells that drive a clock net.
# Scan and hold: delay cells and the repair's hold buffers, the buffer tree of scan_en, and
# buffers that reach only scan inputs. Every other cell takes its unit from its name, or else
# from the nearest registers it feeds, or else from the output ports it drives (rr_* egress,
# lk_ready history, ahb_* and irq registers, scan_out scan). Registers outside the units and
# cells that reach neither registers nor ports are other.
set unit_patterns {
    {^u_ingress\.} ingress
    {^u_lane\\?\[([0-9])\\?\]\.} lane
    {^u_history\.} history
    {^u_retry\.} retry
    {^u_egress\.} egress
    {^u_regs\.} registers
}
set port_patterns {
    {^rr_} egress
    {^lk_ready$} history
    {^ahb_} registers
    {^irq$} registers
    {^scan_out} scan_hold
}

proc unit_by_name {inst} {
    foreach {pattern unit} $::unit_patterns {
        if {[regexp $pattern [$inst getName] -> index]} {
            if {$unit eq "lane"} {
                return lane$index
            }
            return $unit
        }
    }
    return ""
}

set cells {}
set macros {}
set physical {}
foreach inst $insts {
    set master [[$inst getMaster] getName]
    set unit [unit_by_name $inst]
    switch -- [[$inst getMaster] getType] {
        BLOCK {
            lappend macros $inst
            if {$unit eq ""} {
                fail "macro [$inst getName] in no unit"
            }
            set unit_of($inst) $unit
            set why($inst) name
            continue
        }
        CORE_SPACER - CORE_WELLTAP {
            lappend physical $inst
            continue
        }
    }
    lappend cells $inst
    set name [$inst getName]
    set is_buf($inst) [is_buffer $master]

    set class($inst) ""
    if {[string match ICG* $master]} {
        set class($inst) clock
    } else {
        foreach net [output_nets $inst] {
            if {[dict exists $clock_nets $net]} {
                set class($inst) clock
                break
            }
        }
    }
    if {$class($inst) eq "" && ([regexp {^HB[0-9]xp67_} $master] || [regexp {^hold[0-9]+$} $name])} {
        set class($inst) scan_hold
        set detail($inst) "hold cells"
    }

    if {$unit ne ""} {
        set unit_of($inst) $unit
        set why($inst) name
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
        set unit_of($inst) other
        set why($inst) "register $name outside the units, or logic that feeds it"
    }
}

# buffer tree of scan_en
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no scan_en port"
}
set nets [list [$port getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [sinks $net] {
            set inst [$iterm getInst]
            if {[info exists is_buf($inst)] && $is_buf($inst) && $class($inst) ne "clock"} {
                set class($inst) scan_hold
                set detail($inst) "scan_en tree"
                lappend next {*}[output_nets $inst]
            }
        }
    }
    set nets $next
}

# buffers whose every load is a scan input, also through further such buffers
set changed 1
while {$changed} {
    set changed 0
    foreach inst $cells {
        if {!$is_buf($inst) || [info exists scan_link($inst)]} continue
        set loads 0
        set only_scan 1
        foreach net [output_nets $inst] {
            if {[llength [$net getBTerms]]} {
                set only_scan 0
            }
            foreach iterm [sinks $net] {
                incr loads
                if {[[$iterm getMTerm] getName] ne "SI" && ![info exists scan_link([$iterm getInst])]} {
                    set only_scan 0
                }
            }
        }
        if {$loads && $only_scan} {
            set scan_link($inst) 1
            set changed 1
        }
    }
}
foreach inst [array names scan_link] {
    if {$class($inst) eq ""} {
        set class($inst) scan_hold
        set detail($inst) "scan links"
    }
}

# Registers are reached through data pins only, so that the walk back stays off the clock
# tree and the scan links. It runs from all named cells at once, which gives each cell the
# unit of the nearest registers it feeds.
proc drivers {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {SI SE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $::clock_nets $net]} continue
        foreach driver [$net getITerms] {
            if {[$driver getIoType] eq "OUTPUT"} {
                lappend result [$driver getInst]
            }
        }
    }
    return $result
}

proc walk_back {front} {
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach driver [drivers $inst] {
                if {![info exists ::class($driver)] || [info exists ::unit_of($driver)]
                    || $::class($driver) eq "clock"} continue
                set ::unit_of($driver) $::unit_of($inst)
                set ::why($driver) $::why($inst)
                lappend next $driver
            }
        }
        set front $next
    }
}

set front {}
foreach inst [concat $macros $cells] {
    if {[info exists unit_of($inst)]} {
        lappend front $inst
    }
}
walk_back $front

set front {}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
    set unit ""
    foreach {pattern port_unit} $port_patterns {
        if {[regexp $pattern [$port getName]]} {
            set unit $port_unit
            break
        }
    }
    if {$unit eq ""} continue
    foreach driver [[$port getNet] getITerms] {
        set inst [$driver getInst]
        if {[$driver getIoType] eq "OUTPUT" && [info exists class($inst)] && ![info exists unit_of($inst)]
            && $class($inst) ne "clock"} {
            set unit_of($inst) $unit
            set why($inst) "port"
            lappend front $inst
        }
    }
}
walk_back $front

# row of each cell in the unit table
set vt_names {L R SL}
set other_kinds [dict create]
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        fail "no threshold flavour in the name of $master ([$inst getName])"
    }
    set vt_of($inst) $vt
    if {[string match spare_g* [$inst getName]]} {
        set row($inst) spares
    } elseif {$class($inst) ne ""} {
        set row($inst) $class($inst)
    } elseif {[info exists unit_of($inst)]} {
        set row($inst) $unit_of($inst)
    } else {
        set row($inst) other
        set why($inst) "reaches no register or port"
    }
    if {$row($inst) eq "other"} {
        dict incr other_kinds "$why($inst), $master"
    }
    if {$row($inst) eq "scan_hold" && ![info exists detail($inst)]} {
        set detail($inst) "scan outputs"
    }
}

# worst setup slack of each cell at the slow corner
proc slack_bucket {inst} {
    set worst ""
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) >= 1e29} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst ne "" && $worst < $::worst_slack} {
        set ::worst_slack $worst
    }
    if {$worst eq ""} {
        return unconstrained
    } elseif {$worst > 100} {
        return >100
    } elseif {$worst >= 50} {
        return 50-100
    }
    return <50
}
set worst_slack 1e30
foreach inst $cells {
    set bucket_of($inst) [slack_bucket $inst]
}

# a fourth lane and spare cells where the layout has them
foreach inst $cells {
    dict set used_rows $row($inst) 1
}
set rows {ingress lane0 lane1 lane2}
if {[dict exists $used_rows lane3]} { lappend rows lane3 }
lappend rows history retry egress registers clock scan_hold
if {[dict exists $used_rows spares]} { lappend rows spares }
lappend rows other
set buckets {>100 50-100 <50 unconstrained}
set summary {}
set totals [dict create]
set sums [dict create]
set counts [dict create]
set physical_mw [dict create]
set detail_count [dict create]
set detail_mw [dict create]
# Leakage of every instance from one report a corner. Asked one instance at a time, the
# power and the slacks above make the timer search again on each call.
foreach inst $insts {
    set inst_of([$inst getName]) $inst
}
foreach corner {ss tt} {
    set report $out/instances_$corner.txt
    report_power -instances [get_cells *] -scene $corner -digits 6 > $report
    set read 0
    foreach line [split [read_file $report] "\n"] {
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name]
            || ![string is double -strict $leakage]} continue
        if {![info exists inst_of($name)]} {
            fail "unknown instance $name in $report"
        }
        set leak($corner,$inst_of($name)) [expr {$leakage * 1e3}]
        incr read
    }
    if {$read != [llength $insts]} {
        fail "$read of [llength $insts] instances in $report"
    }
}

foreach inst $cells {
    set bucket $bucket_of($inst)
    foreach corner {ss tt} {
        set leakage $leak($corner,$inst)
        dict set totals $corner [expr {[lookup $totals $corner 0.0] + $leakage}]
        foreach key [list "vt $vt_of($inst)" "unit $row($inst)" "slack $bucket" "slack_vt $bucket/$vt_of($inst)"] {
            dict set sums $corner $key [expr {[lookup $sums $corner $key 0.0] + $leakage}]
        }
    }
    foreach key [list "vt $vt_of($inst)" "unit $row($inst)" "slack $bucket" "slack_vt $bucket/$vt_of($inst)"] {
        dict incr counts $key
    }
    if {[info exists detail($inst)]} {
        dict incr detail_count $detail($inst)
        dict set detail_mw $detail($inst) [expr {[lookup $detail_mw $detail($inst) 0.0] + $leak(ss,$inst)}]
    }
}
foreach inst $physical {
    foreach corner {ss tt} {
        dict set physical_mw $corner [expr {[lookup $physical_mw $corner 0.0] + $leak($corner,$inst)}]
    }
}

# the cells must add up to the standard-cell total of the power report
foreach corner {ss tt} {
    set group [dict get $groups $corner]
    set reported [expr {[dict get $group Total] - [dict get $group Macro] - [dict get $group Pad]}]
    if {$reported <= 0} {
        fail "no standard-cell leakage at $corner"
    }
    set counted [expr {[dict get $totals $corner] + [lookup $physical_mw $corner 0.0]}]
    if {abs($counted - $reported) > 1e-3 * $reported} {
        fail [format "cells add up to %.4f mW at %s, the power report gives %.4f mW" $counted $corner $reported]
    }
    dict set standard_mw $corner $reported
}

# summary, one figure a line, in mW
foreach corner {ss tt} {
    lappend summary [format "%s total_mw %.5f" $corner [dict get $standard_mw $corner]]
    lappend summary [format "%s macro_mw %.5f" $corner [dict get $groups $corner Macro]]
    lappend summary [format "%s fill_tap_mw %.5f" $corner [lookup $physical_mw $corner 0.0]]
    foreach vt $vt_names {
        lappend summary [format "%s vt %s %.5f" $corner $vt [lookup $sums $corner "vt $vt" 0.0]]
    }
    foreach unit $rows {
        lappend summary [format "%s unit %s %.5f" $corner $unit [lookup $sums $corner "unit $unit" 0.0]]
    }
    foreach bucket $buckets {
        lappend summary [format "%s slack %s %.5f" $corner $bucket [lookup $sums $corner "slack $bucket" 0.0]]
        foreach vt $vt_names {
            lappend summary [format "%s slack_vt %s/%s %.5f" $corner $bucket $vt [lookup $sums $corner "slack_vt $bucket/$vt" 0.0]]
        }
    }
}
lappend summary "count cells [llength $cells]"
lappend summary "count macros [llength $macros]"
foreach vt $vt_names {
    lappend summary "count vt $vt [lookup $counts "vt $vt" 0]"
}
foreach unit $rows {
    lappend summary "count unit $unit [lookup $counts "unit $unit" 0]"
}
foreach bucket $buckets {
    lappend summary "count slack $bucket [lookup $counts "slack $bucket" 0]"
    foreach vt $vt_names {
        lappend summary "count slack_vt $bucket/$vt [lookup $counts "slack_vt $bucket/$vt" 0]"
    }
}
lappend summary [format "ss worst_slack_ps %.1f" $worst_slack]
lappend summary [format "activity annotated_pct %.1f" $annotated_pct]
lappend summary [format "tt full_mw %.3f" $full_mw]
lappend summary [format "tt idle_mw %.3f" $idle_mw]
lappend summary [format "tt idle_pct %.2f" $idle_pct]
lappend summary [format "tt leakage_of_full_pct %.2f" [expr {100.0 * [dict get $standard_mw tt] / $full_mw}]]
lappend summary [format "tt leakage_of_idle_pct %.2f" [expr {100.0 * [dict get $standard_mw tt] / $idle_mw}]]

set file [open $out/summary.txt w]
puts $file [join $summary "\n"]
close $file

# readable report
proc share {part whole} {
    if {$whole == 0} {
        return "-"
    }
    return [format "%.1f" [expr {100.0 * $part / $whole}]]
}
set ss_total [dict get $standard_mw ss]
set tt_total [dict get $standard_mw tt]
set lines {}
lappend lines "Standard-cell leakage of $env(FLOW_INPUT)"
lappend lines [format "State probabilities from %s, %.1f%% of pins annotated." $env(LEAKAGE_ACTIVITY) $annotated_pct]
lappend lines [format "Macros (%d) leak %.4f mW at ss and %.4f mW at tt, fill and taps %.4f mW, neither counted below." \
    [llength $macros] [dict get $groups ss Macro] [dict get $groups tt Macro] [lookup $physical_mw ss 0.0]]
lappend lines ""
lappend lines [format "%-16s %8s %12s %7s %12s %7s" "" cells "ss mW" "ss %" "tt mW" "tt %"]
lappend lines [format "%-16s %8d %12.4f %7s %12.4f %7s" total [llength $cells] $ss_total 100.0 $tt_total 100.0]
foreach vt $vt_names {
    set ss [lookup $sums ss "vt $vt" 0.0]
    set tt [lookup $sums tt "vt $vt" 0.0]
    lappend lines [format "%-16s %8d %12.4f %7s %12.4f %7s" "vt $vt" [lookup $counts "vt $vt" 0] $ss [share $ss $ss_total] $tt [share $tt $tt_total]]
}
lappend lines ""
foreach unit $rows {
    set ss [lookup $sums ss "unit $unit" 0.0]
    set tt [lookup $sums tt "unit $unit" 0.0]
    lappend lines [format "%-16s %8d %12.4f %7s %12.4f %7s" $unit [lookup $counts "unit $unit" 0] $ss [share $ss $ss_total] $tt [share $tt $tt_total]]
}
lappend lines ""
lappend lines "Scan and hold cells:"
dict for {kind count} $detail_count {
    lappend lines [format "  %6d  %-14s %.4f mW at ss" $count $kind [dict get $detail_mw $kind]]
}
lappend lines ""
lappend lines "Cells in other:"
dict for {kind count} $other_kinds {
    lappend lines [format "  %6d  %s" $count $kind]
}
lappend lines ""
lappend lines [format "Worst setup slack of each cell at ss, layout constraints (worst of all %.1f ps):" $worst_slack]
lappend lines [format "%-16s %8s %12s %7s %12s" bucket/vt cells "ss mW" "ss %" "tt mW"]
foreach bucket $buckets {
    set ss [lookup $sums ss "slack $bucket" 0.0]
    lappend lines [format "%-16s %8d %12.4f %7s %12.4f" $bucket [lookup $counts "slack $bucket" 0] $ss [share $ss $ss_total] [lookup $sums tt "slack $bucket" 0.0]]
    foreach vt $vt_names {
        set ss [lookup $sums ss "slack_vt $bucket/$vt" 0.0]
        lappend lines [format "  %-14s %8d %12.4f %7s %12.4f" $vt [lookup $counts "slack_vt $bucket/$vt" 0] $ss [share $ss $ss_total] [lookup $sums tt "slack_vt $bucket/$vt" 0.0]]
    }
}
lappend lines ""
lappend lines [format "Typical power from %s: full load %.3f mW, idle %.3f mW, idle %.2f%% of full load." \
    $env(LEAKAGE_POWER_LOG) $full_mw $idle_mw $idle_pct]
lappend lines [format "Leakage at tt is %.2f%% of full load and %.2f%% of idle." \
    [expr {100.0 * $tt_total / $full_mw}] [expr {100.0 * $tt_total / $idle_mw}]]

puts [format "check_leakage: ss %.4f mW (L %.4f, R %.4f, SL %.4f), tt %.4f mW, %d cells, macros apart %.4f mW" \
    $ss_total [lookup $sums ss "vt L" 0.0] [lookup $sums ss "vt R" 0.0] [lookup $sums ss "vt SL" 0.0] \
    $tt_total [llength $cells] [dict get $groups ss Macro]]
puts [format "check_leakage: %.1f%% of pins annotated, other %d cells %.4f mW at ss" $annotated_pct \
    [lookup $counts "unit other" 0] [lookup $sums ss "unit other" 0.0]]
puts [format "check_leakage: tt full load %.3f mW, idle %.3f mW (%.2f%%), leakage %.2f%% of idle" \
    $full_mw $idle_mw $idle_pct [expr {100.0 * $tt_total / $idle_mw}]]

# before and after against an earlier summary
set failures {}
if {$reference ne ""} {
    foreach line [split $reference_text "\n"] {
        if {$line eq ""} continue
        if {![regexp {^(.+) (\S+)$} $line -> key value] || ![string is double -strict $value]} {
            fail "unreadable line in $reference: $line"
        }
        dict set before $key $value
    }
    foreach key {{ss total_mw} {tt total_mw}} {
        if {![dict exists $before $key]} {
            fail "no '$key' in $reference"
        }
    }
    lappend lines ""
    lappend lines "Against $reference:"
    lappend lines [format "%-28s %12s %12s %9s" figure before after change%]
    foreach line $summary {
        regexp {^(.+) (\S+)$} $line -> key value
        if {![dict exists $before $key]} continue
        set old [dict get $before $key]
        set change -
        if {$old != 0} {
            set change [format "%+.2f" [expr {100.0 * ($value - $old) / $old}]]
        }
        lappend lines [format "%-28s %12s %12s %9s" $key $old $value $change]
    }
    set ss_pct [expr {100.0 * $ss_total / [dict get $before {ss total_mw}]}]
    set tt_before [dict get $before {tt total_mw}]
    puts [format "check_leakage: against the reference, ss %.1f%% (limit %s%%), tt %.4f mW before, %.4f mW after" \
        $ss_pct $env(LEAKAGE_MAX_PCT) $tt_before $tt_total]
    if {$ss_pct > $env(LEAKAGE_MAX_PCT)} {
        lappend failures [format "ss leakage at %.1f%% of the reference, limit %s%%" $ss_pct $env(LEAKAGE_MAX_PCT)]
    }
    if {$tt_total >= $tt_before} {
        lappend failures [format "tt leakage %.4f mW not below the reference's %.4f mW" $tt_total $tt_before]
    }
}

# an upper bound on standard-cell leakage at ss, where a release sets one
if {[info exists env(LEAKAGE_SS_MAX_MW)] && $env(LEAKAGE_SS_MAX_MW) ne ""} {
    puts [format "check_leakage: ss %.4f mW, limit %s mW" $ss_total $env(LEAKAGE_SS_MAX_MW)]
    if {$ss_total > $env(LEAKAGE_SS_MAX_MW)} {
        lappend failures [format "ss leakage %.4f mW above %s mW" $ss_total $env(LEAKAGE_SS_MAX_MW)]
    }
}

set file [open $out/leakage.rpt w]
puts $file [join $lines "\n"]
close $file

if {[llength $failures]} {
    fail [join $failures "; "]
}
puts "check_leakage: PASS"
