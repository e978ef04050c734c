# clocks
# The mclk period in ps. The crossing bound below is one such period, so both follow it.
set mclk_period 900
create_clock -name mclk -period $mclk_period [get_ports mclk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {mclk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {mclk hclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have a typical view only, so they take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]

# scan is off in this mode
set_case_analysis 0 [get_ports scan_en]

# board
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set mclk_edge [at_mean_arrival mclk]
set hclk_edge [at_mean_arrival hclk]

# dfi read data
set dfi_ports [get_ports {dfi_rddata[*] dfi_rddata_valid}]
set_input_delay {*}$mclk_edge -max 550 $dfi_ports
set_input_delay {*}$mclk_edge -min 0 $dfi_ports

# lookup
set_input_delay {*}$mclk_edge -max 400 [get_ports {lk_valid lk_data[*]}]
set_input_delay {*}$mclk_edge -min 0 [get_ports {lk_valid lk_data[*]}]
set_output_delay {*}$mclk_edge -max 400 [get_ports lk_ready]
set_output_delay {*}$mclk_edge -min 0 [get_ports lk_ready]

# read return
set rr_outputs [get_ports {rr_valid rr_data[*] rr_id[*] rr_status[*]}]
set_output_delay {*}$mclk_edge -max 450 $rr_outputs
set_output_delay {*}$mclk_edge -min 0 $rr_outputs
set_input_delay {*}$mclk_edge -max 450 [get_ports rr_ready]
set_input_delay {*}$mclk_edge -min 0 [get_ports rr_ready]

# mclk reset
set_input_delay {*}$mclk_edge -max 500 [get_ports mrst_n]
set_input_delay {*}$mclk_edge -min 0 [get_ports mrst_n]

# scan chains 0 to 14 run on mclk
set chains [lmap k {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {format {scan_in[%d]} $k}]
set_input_delay {*}$mclk_edge -max 500 [get_ports $chains]
set_input_delay {*}$mclk_edge -min 0 [get_ports $chains]
set chains [lmap k {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {format {scan_out[%d]} $k}]
set_output_delay {*}$mclk_edge -max 500 [get_ports $chains]
set_output_delay {*}$mclk_edge -min 0 [get_ports $chains]

# ahb-lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$hclk_edge -max 800 $ahb_inputs
set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
set_output_delay {*}$hclk_edge -max 800 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0 $ahb_outputs

# interrupt, hclk reset and scan chain 15
set_output_delay {*}$hclk_edge -max 800 [get_ports {irq scan_out[15]}]
set_output_delay {*}$hclk_edge -min 0 [get_ports {irq scan_out[15]}]
set_input_delay {*}$hclk_edge -max 1000 [get_ports {hrst_n scan_in[15]}]
set_input_delay {*}$hclk_edge -min 0 [get_ports {hrst_n scan_in[15]}]

# scan enable, timed against mclk; its paths into hclk flops are crossings
set_input_delay {*}$mclk_edge -max 500 [get_ports scan_en]
set_input_delay {*}$mclk_edge -min 0 [get_ports scan_en]

# clock-domain crossings
# mclk and hclk meet only at synchronizers, Gray-coded pointers and counters, and data held
# under a handshake. One mclk period bounds the skew between the bits of a word, and hold
# has no meaning between the two clocks.
set_max_delay $mclk_period -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks hclk]
set_max_delay $mclk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks mclk]
