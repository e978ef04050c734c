source flow/scripts/load.tcl
source flow/scripts/scan_lib.tcl

# chains 0 to 14 hold the mclk flops and chain 15 the hclk flops
set chain_clocks [list {*}[lrepeat 15 mclk] hclk]

# flops by domain
set domains {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni $chain_clocks} {
        error "scan_stitch: [$inst getName] is clocked from '$clock'"
    }
    set location [$inst getLocation]
    dict lappend domains $clock [list [lindex $location 0] [lindex $location 1] $inst]
}

# each domain in vertical strips of equal count, run north and south by turns
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set count [llength [lsearch -all $chain_clocks $clock]]
    set flops [lsort -integer -index 0 [dict get $domains $clock]]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        if {![llength $members]} {
            error "scan_stitch: too few $clock flops for $count chains"
        }
        set members [lsort -integer -index 1 $members]
        if {$strip % 2} { set members [lreverse $members] }
        dict lappend chains $clock [lmap member $members {lindex $member 2}]
    }
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set index 0
set written {}
foreach clock $chain_clocks {
    set chain [lindex [dict get $chains $clock] 0]
    dict set chains $clock [lrange [dict get $chains $clock] 1 end]

    # keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0 && [is_sync_first_stage [lindex $chain $i]]} {incr i -1} {}
    if {$i < 0} {
        error "scan_stitch: chain $index holds only synchronizer stages"
    }
    set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]

    # scan_in[k] to the first flop
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $net
    }
    [[lindex $chain 0] findITerm SI] connect $net

    # QN of each flop to SI of the next
    foreach previous [lrange $chain 0 end-1] next [lrange $chain 1 end] {
        [$next findITerm SI] connect [net_of [$previous findITerm QN] "[$previous getName]_scan_qn"]
    }

    # last QN to scan_out[k], in place of the tie cell of the rtl
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    }
    set tail [lindex $chain end]
    $port connect [net_of [$tail findITerm QN] "[$tail getName]_scan_qn"]

    lappend written [format "%d %s %d %s %s" $index $clock [llength $chain] [[lindex $chain 0] getName] [$tail getName]]
    incr index
}

set fh [open $env(FLOW_REPORTS)/scan_chains.txt w]
puts $fh "chain clock flops first last"
puts $fh [join $written \n]
close $fh
puts "scan_stitch: [llength $written] chains"

save_stage
