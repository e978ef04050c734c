# clocks, both driven by the tester
create_clock -name mclk -period 10000 [get_ports mclk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {mclk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {mclk hclk}]
set_propagated_clock [all_clocks]

# on-chip variation of the parent's wires and of the view's output arcs; its checks carry the
# block's own derates already
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# tester
set_load 5.0 [all_outputs]

# Each budget counts from the clock at the block's registers, which arrives the view's
# insertion delay after the parent's clock at the block pin. The session puts the late
# insertion (max_clock_tree_path) into parent_insertion, and the early one follows from the
# derates. Inputs are launched at the late arrival for setup and the early one for hold, and
# outputs are captured at the early arrival for setup and the late one for hold.
set early_share [expr {0.95 / 1.05}]
set mclk_late $parent_insertion(mclk)
set hclk_late $parent_insertion(hclk)
set mclk_early [expr {$mclk_late * $early_share}]
set hclk_early [expr {$hclk_late * $early_share}]
proc budget_in {clock budget ports} {
    upvar #0 ${clock}_late late ${clock}_early early
    set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
    set_input_delay -clock $clock -min $early $ports
}
proc budget_out {clock budget ports} {
    upvar #0 ${clock}_late late ${clock}_early early
    set_output_delay -clock $clock -max [expr {$budget - $early}] $ports
    set_output_delay -clock $clock -min [expr {-$late}] $ports
}

# mclk ports, including scan chains 0 to 14 and scan_en
set chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
budget_in mclk 4000 [get_ports [concat {dfi_rddata[*] dfi_rddata_valid lk_valid lk_data[*] rr_ready mrst_n scan_en} \
    [lmap k $chains {format {scan_in[%d]} $k}]]]
budget_out mclk 4000 [get_ports [concat {lk_ready rr_valid rr_data[*] rr_id[*] rr_status[*]} \
    [lmap k $chains {format {scan_out[%d]} $k}]]]

# hclk ports, including scan chain 15
budget_in hclk 4000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hrst_n scan_in[15]}]
budget_out hclk 4000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[15]}]

# The tester changes scan_en once a cycle for both clocks, so its checks at the hclk flops of
# chain 15 keep that cycle, counted from the mclk edge that it is timed against, and no hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks hclk]
