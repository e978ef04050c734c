# The functional mclk period in ps, which bounds the crossings in capture too
set mclk_period 900

# clocks, both driven by the tester
create_clock -name mclk -period 10000 [get_ports mclk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {mclk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {mclk hclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have a typical view only, so they take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]

# tester
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set mclk_edge [at_mean_arrival mclk]
set hclk_edge [at_mean_arrival hclk]

# mclk ports, including scan chains 0 to 14
set chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set mclk_inputs [get_ports [concat {dfi_rddata[*] dfi_rddata_valid lk_valid lk_data[*] rr_ready mrst_n} \
    [lmap k $chains {format {scan_in[%d]} $k}]]]
set mclk_outputs [get_ports [concat {lk_ready rr_valid rr_data[*] rr_id[*] rr_status[*]} \
    [lmap k $chains {format {scan_out[%d]} $k}]]]
set_input_delay {*}$mclk_edge -max 4000 $mclk_inputs
set_input_delay {*}$mclk_edge -min 0 $mclk_inputs
set_output_delay {*}$mclk_edge -max 4000 $mclk_outputs
set_output_delay {*}$mclk_edge -min 0 $mclk_outputs

# hclk ports, including scan chain 15
set hclk_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hrst_n scan_in[15]}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[15]}]
set_input_delay {*}$hclk_edge -max 4000 $hclk_inputs
set_input_delay {*}$hclk_edge -min 0 $hclk_inputs
set_output_delay {*}$hclk_edge -max 4000 $hclk_outputs
set_output_delay {*}$hclk_edge -min 0 $hclk_outputs

# scan enable
# The tester switches scan_en between shift and capture within one 10 ns cycle, so it is left
# free here and timed with the ports' 4 ns outside the block. This mode then times the shift and
# the capture paths alike.
set_input_delay {*}$mclk_edge -max 4000 [get_ports scan_en]
set_input_delay {*}$mclk_edge -min 0 [get_ports scan_en]

# clock-domain crossings
# No chain crosses between the clocks, and the tester runs them without a fixed phase, so the
# capture paths between them keep the bound of the functional mode and no hold check.
set_max_delay $mclk_period -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks hclk]
set_max_delay $mclk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks mclk]
# The tester changes scan_en once a cycle for both clocks, so its paths to the hclk flops of chain
# 15 are held to that cycle, counted from the mclk edge that it is timed against.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
