source [file join [file dirname [info script]] bracer_ecc_func.sdc]

# Layout leaves scan_en free, so that it gets its own buffer tree and the shift paths get
# hold repair. The func mode holds it at 0.
unset_case_analysis [get_ports scan_en]

# scan enable at the tester's rate
# scan_en is constant in functional operation and changes only under the tester, once in a
# 10 ns cycle, which the shift mode signs off with 4 ns outside the block. The same budget is
# given here on the functional clock, so that repair does not chase these paths at 1 GHz.
set_input_delay {*}$mclk_edge -max 4000 [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
