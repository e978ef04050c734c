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
bracer_ecc_6400,bench_cycles,2651
bracer_ecc_6400,bench_first_pass_cycles,9
bracer_ecc_6400,bench_read_gbps,64
bracer_ecc_6400,bench_retry_cycles,19
bracer_ecc_6400,cell_area_um2,10943.2
bracer_ecc_6400,core_area_um2,29497.7
bracer_ecc_6400,die_area_um2,31116.9
bracer_ecc_6400,excepted_endpoints,2387
bracer_ecc_6400,exceptions,10
bracer_ecc_6400,hold_slack_ns,0.008965
bracer_ecc_6400,max_delays_ns,11
bracer_ecc_6400,period_ns,1
bracer_ecc_6400,power_mw,125.519
bracer_ecc_6400,setup_slack_ns,0.049505
bracer_ecc_6400,synth_cells,59930
bracer_ecc_6400,timed_endpoints,69602
bracer_ecc_6400,wire_length_um,450114
bracer_ecc_6400_spare,bench_cycles,2651
bracer_ecc_6400_spare,bench_first_pass_cycles,9
bracer_ecc_6400_spare,bench_read_gbps,64
bracer_ecc_6400_spare,bench_retry_cycles,19
bracer_ecc_6400_spare,cell_area_um2,11277.5
bracer_ecc_6400_spare,core_area_um2,29497.7
bracer_ecc_6400_spare,die_area_um2,31116.9
bracer_ecc_6400_spare,excepted_endpoints,2549
bracer_ecc_6400_spare,exceptions,10
bracer_ecc_6400_spare,hold_slack_ns,0.008143
bracer_ecc_6400_spare,max_delays_ns,11
bracer_ecc_6400_spare,period_ns,1
bracer_ecc_6400_spare,power_mw,127.658
bracer_ecc_6400_spare,setup_slack_ns,0.033312
bracer_ecc_6400_spare,synth_cells,61202
bracer_ecc_6400_spare,timed_endpoints,70302
bracer_ecc_6400_spare,wire_length_um,478411
bracer_ecc_7200,bench_cycles,2670
bracer_ecc_7200,bench_first_pass_cycles,9
bracer_ecc_7200,bench_read_gbps,71.11
bracer_ecc_7200,bench_retry_cycles,19
bracer_ecc_7200,cell_area_um2,11552.8
bracer_ecc_7200,core_area_um2,29497.7
bracer_ecc_7200,die_area_um2,31116.9
bracer_ecc_7200,excepted_endpoints,2666
bracer_ecc_7200,exceptions,10
bracer_ecc_7200,hold_slack_ns,0.009362
bracer_ecc_7200,max_delays_ns,10.9
bracer_ecc_7200,period_ns,0.9
bracer_ecc_7200,power_mw,140.559
bracer_ecc_7200,setup_slack_ns,0.029176
bracer_ecc_7200,synth_cells,62903
bracer_ecc_7200,timed_endpoints,70734
bracer_ecc_7200,wire_length_um,485051
bracer_ecc_eco1,bench_cycles,3319
bracer_ecc_eco1,bench_first_pass_cycles,10
bracer_ecc_eco1,bench_read_gbps,48
bracer_ecc_eco1,bench_retry_cycles,21
bracer_ecc_eco1,cell_area_um2,10580.8
bracer_ecc_eco1,core_area_um2,29497.7
bracer_ecc_eco1,die_area_um2,31116.9
bracer_ecc_eco1,excepted_endpoints,2387
bracer_ecc_eco1,exceptions,10
bracer_ecc_eco1,hold_slack_ns,0.009699
bracer_ecc_eco1,max_delays_ns,11
bracer_ecc_eco1,period_ns,1
bracer_ecc_eco1,power_mw,127.78
bracer_ecc_eco1,setup_slack_ns,0.032546
bracer_ecc_eco1,synth_cells,56083
bracer_ecc_eco1,timed_endpoints,68245
bracer_ecc_eco1,wire_length_um,509620
bracer_ecc_eco2,bench_cycles,3319
bracer_ecc_eco2,bench_first_pass_cycles,10
bracer_ecc_eco2,bench_read_gbps,48
bracer_ecc_eco2,bench_retry_cycles,21
bracer_ecc_eco2,cell_area_um2,10580.2
bracer_ecc_eco2,core_area_um2,29497.7
bracer_ecc_eco2,die_area_um2,31116.9
bracer_ecc_eco2,excepted_endpoints,2387
bracer_ecc_eco2,exceptions,10
bracer_ecc_eco2,hold_slack_ns,0.010054
bracer_ecc_eco2,max_delays_ns,11
bracer_ecc_eco2,period_ns,1
bracer_ecc_eco2,power_mw,126.762
bracer_ecc_eco2,setup_slack_ns,0.035307
bracer_ecc_eco2,synth_cells,56083
bracer_ecc_eco2,timed_endpoints,68245
bracer_ecc_eco2,wire_length_um,509586
bracer_ecc_eco3,bench_cycles,3319
bracer_ecc_eco3,bench_first_pass_cycles,10
bracer_ecc_eco3,bench_read_gbps,48
bracer_ecc_eco3,bench_retry_cycles,21
bracer_ecc_eco3,cell_area_um2,10585.1
bracer_ecc_eco3,core_area_um2,29497.7
bracer_ecc_eco3,die_area_um2,31116.9
bracer_ecc_eco3,excepted_endpoints,2387
bracer_ecc_eco3,exceptions,10
bracer_ecc_eco3,hold_slack_ns,0.010054
bracer_ecc_eco3,max_delays_ns,11
bracer_ecc_eco3,period_ns,1
bracer_ecc_eco3,power_mw,126.779
bracer_ecc_eco3,setup_slack_ns,0.031248
bracer_ecc_eco3,synth_cells,56338
bracer_ecc_eco3,timed_endpoints,68245
bracer_ecc_eco3,wire_length_um,510491
