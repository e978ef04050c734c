name,figure,value
bracer_ecc,bench_cycles,3319
bracer_ecc,bench_first_pass_cycles,10
bracer_ecc,bench_read_gbps,48
bracer_ecc,bench_retry_cycles,21
bracer_ecc,cell_area_um2,10578.7
bracer_ecc,core_area_um2,29497.7
bracer_ecc,die_area_um2,31116.9
bracer_ecc,excepted_endpoints,2374
bracer_ecc,exceptions,10
bracer_ecc,hold_slack_ns,0.009699
bracer_ecc,max_delays_ns,11
bracer_ecc,period_ns,1
bracer_ecc,power_mw,127.778
bracer_ecc,setup_slack_ns,0.032546
bracer_ecc,synth_cells,56230
bracer_ecc,timed_endpoints,68225
bracer_ecc,wire_length_um,509578
