suppress_message PPL 70

# pins spread evenly along part of one edge, in list order (west to east, south to north)
proc edge_pins {names edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set die_width [expr {[$die xMax] / double($dbu)}]
    set die_height [expr {[$die yMax] / double($dbu)}]
    set half [expr {$::pin_length / 2}]
    set step [expr {($to - $from) / double([llength $names])}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            south { set layer $::pin_layer_edge_ns; set size [list 0.024 $::pin_length]; set location [list $position $half] }
            north { set layer $::pin_layer_edge_ns; set size [list 0.024 $::pin_length]; set location [list $position [expr {$die_height - $half}]] }
            west  { set layer $::pin_layer_edge_ew; set size [list $::pin_length 0.024]; set location [list $half $position] }
            east  { set layer $::pin_layer_edge_ew; set size [list $::pin_length 0.024]; set location [list [expr {$die_width - $half}] $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set lane_x0 [expr {$core_x0 + $history_column}]
set lane_x1 [expr {$core_x1 - $regs_column}]

# south: dfi read data under the lanes in bit order, clock and reset at the middle
set dfi_bits [bus dfi_rddata 640]
set south [concat [lrange $dfi_bits 0 319] dfi_rddata_valid mclk mrst_n [lrange $dfi_bits 320 end]]
edge_pins $south south $lane_x0 $lane_x1

# north: read return, slice k above lane k, control in a window at the middle
set lane_step [expr {($lane_x1 - $lane_x0) / 4.0}]
set middle [expr {$lane_x0 + 2 * $lane_step}]
set window 3.0
for {set k 0} {$k < 4} {incr k} {
    set from [expr {$lane_x0 + $k * $lane_step + ($k == 2 ? $window : 0)}]
    set to [expr {$lane_x0 + ($k + 1) * $lane_step - ($k == 1 ? $window : 0)}]
    edge_pins [lrange [bus rr_data 512] [expr {128 * $k}] [expr {128 * $k + 127}]] north $from $to
}
set control [list rr_valid rr_ready {*}[bus rr_id 14] {*}[bus rr_status 2]]
edge_pins $control north [expr {$middle - $window}] [expr {$middle + $window}]

# west: lookup, at the middle between the two rows of history tables
set west [concat lk_valid [bus lk_data 32] lk_ready]
set west_middle [expr {($core_y0 + $core_y1) / 2}]
edge_pins $west west [expr {$west_middle - 10.0}] [expr {$west_middle + 10.0}]

# east: ahb slave, interrupt, hclk and scan
set east [concat [bus scan_in 16] scan_en \
    ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] [bus ahb_hwdata 32] ahb_hready \
    hclk hrst_n \
    ahb_hreadyout ahb_hresp [bus ahb_hrdata 32] irq [bus scan_out 16]]
edge_pins $east east $core_y0 $core_y1

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "pins: no edge for [join $unplaced {, }]"
}
