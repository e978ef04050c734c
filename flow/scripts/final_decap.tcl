set ::clock_tree_built 1
source flow/scripts/load_corners.tcl
set reports $env(FLOW_REPORTS)

# Decap cells wherever one fits and fillers in the rest, as the kit's own flow fills. The
# widest cell that fits a gap goes first, and every cell takes its neighbours' flavour.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# decap and filler count and area by region of the floorplan
proc um {value} { expr {$value / double($::dbu)} }
set core [$block getCoreArea]
set west [expr {[um [$core xMin]] + $history_column}]
set east [expr {[um [$core xMax]] - $regs_column}]
set egress [expr {[um [$core yMax]] - $ingress_band}]
set retry_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set retry_top [expr {max($retry_top, [um [[$inst getBBox] yMax]])}]
    }
}
proc region_of {x y} {
    if {$x < $::west} { return "west column" }
    if {$x > $::east} { return "east column" }
    if {$y < $::retry_top} { return "ingress band and retry row" }
    if {$y > $::egress} { return "egress band" }
    return "lane band"
}
set regions {"west column" "ingress band and retry row" "lane band" "egress band" "east column"}
foreach region $regions {
    foreach kind {decap filler} {
        dict set count $region $kind 0
        dict set area $region $kind 0.0
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -glob -- [$master getName] {
        DECAP* { set kind decap }
        FILLER* { set kind filler }
        default { continue }
    }
    set box [$inst getBBox]
    set region [region_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    dict set count $region $kind [expr {[dict get $count $region $kind] + 1}]
    dict set area $region $kind [expr {[dict get $area $region $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set fh [open $reports/decap.txt w]
puts $fh "region decap_cells decap_um2 filler_cells filler_um2"
foreach region $regions {
    set line [format "%s %d %.1f %d %.1f" [string map {" " _} $region] \
        [dict get $count $region decap] [dict get $area $region decap] \
        [dict get $count $region filler] [dict get $area $region filler]]
    puts $fh $line
    puts "final: $line"
}
close $fh

# the fill carries no metal above the rails, so a check of the routes must still find nothing
detailed_route -check_only -output_drc $reports/final_drc.rpt
puts "final: router violations [count_markers $reports/final_drc.rpt]"

# Extraction drops the router's patches, so the database is written first.
save_stage

extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
report_clock_skew -digits 1
report_stage final
report_cell_usage > $reports/final_cells.txt
