# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set clock_in [$inst findITerm CLK]
        if {$clock_in eq "NULL"} { set clock_in [$inst findITerm A] }
        if {$clock_in eq "NULL"} { return "" }
        set net [$clock_in getNet]
    }
    return ""
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# first stage of a two-stage synchronizer, which no chain may end on
proc is_sync_first_stage {inst} {
    regexp {(^|\.)stage1(\\?\[\d+\\?\])?(\$|$)} [$inst getName]
}
