name,figure,value
gfi_partition-base,bench_lanes,1
gfi_partition-base,bench_link_cycles,1516
gfi_partition-base,cell_area_um2,14361.3
gfi_partition-base,core_area_um2,39576.1
gfi_partition-base,die_area_um2,40672.8
gfi_partition-base,excepted_endpoints,0
gfi_partition-base,exceptions,2
gfi_partition-base,hold_slack_ns,-0.012681
gfi_partition-base,link_cycles_times_lanes,1516
gfi_partition-base,period_ns,0.909
gfi_partition-base,power_mw,79.7847
gfi_partition-base,setup_slack_ns,-0.027826
gfi_partition-base,synth_cells,68437
gfi_partition-base,timed_endpoints,48550
gfi_partition-base,wire_length_um,1.08293e+06
gfi_partition-p15,bench_lanes,1
gfi_partition-p15,bench_link_cycles,1516
gfi_partition-p15,cell_area_um2,14538.8
gfi_partition-p15,core_area_um2,39576.1
gfi_partition-p15,die_area_um2,40672.8
gfi_partition-p15,excepted_endpoints,0
gfi_partition-p15,exceptions,2
gfi_partition-p15,hold_slack_ns,-0.034432
gfi_partition-p15,link_cycles_times_lanes,1516
gfi_partition-p15,period_ns,0.909
gfi_partition-p15,power_mw,79.1708
gfi_partition-p15,setup_slack_ns,-0.172259
gfi_partition-p15,synth_cells,68396
gfi_partition-p15,timed_endpoints,48580
gfi_partition-p15,wire_length_um,1.13642e+06
gfi_partition-p25b,bench_lanes,1
gfi_partition-p25b,bench_link_cycles,1516
gfi_partition-p25b,cell_area_um2,14361.3
gfi_partition-p25b,core_area_um2,39576.1
gfi_partition-p25b,die_area_um2,40672.8
gfi_partition-p25b,excepted_endpoints,0
gfi_partition-p25b,exceptions,2
gfi_partition-p25b,hold_slack_ns,-0.012963
gfi_partition-p25b,link_cycles_times_lanes,1516
gfi_partition-p25b,period_ns,0.909
gfi_partition-p25b,power_mw,79.7846
gfi_partition-p25b,setup_slack_ns,-0.027823
gfi_partition-p25b,synth_cells,68437
gfi_partition-p25b,timed_endpoints,48550
gfi_partition-p25b,wire_length_um,1.08293e+06
gfi_top-base,bench_lanes,1
gfi_top-base,bench_link_cycles,1539
gfi_top-base,cell_area_um2,9375.32
gfi_top-base,core_area_um2,438359
gfi_top-base,die_area_um2,442287
gfi_top-base,excepted_endpoints,754
gfi_top-base,exceptions,13
gfi_top-base,hold_slack_ns,-0.29299
gfi_top-base,link_cycles_times_lanes,1539
gfi_top-base,max_delays_ns,0.909
gfi_top-base,period_ns,0.909
gfi_top-base,power_mw,528.026
gfi_top-base,setup_slack_ns,-0.237343
gfi_top-base,synth_cells,33282
gfi_top-base,timed_endpoints,44294
gfi_top-base,wire_length_um,1.80096e+06
gfi_top-t13,bench_lanes,1
gfi_top-t13,bench_link_cycles,1539
gfi_top-t13,cell_area_um2,11315.9
gfi_top-t13,core_area_um2,438359
gfi_top-t13,die_area_um2,442287
gfi_top-t13,excepted_endpoints,754
gfi_top-t13,exceptions,13
gfi_top-t13,hold_slack_ns,-0.063703
gfi_top-t13,link_cycles_times_lanes,1539
gfi_top-t13,max_delays_ns,0.909
gfi_top-t13,period_ns,0.909
gfi_top-t13,power_mw,643.445
gfi_top-t13,setup_slack_ns,-0.067345
gfi_top-t13,synth_cells,41705
gfi_top-t13,timed_endpoints,48598
gfi_top-t13,wire_length_um,1.78181e+06
gfi_top-t15,bench_lanes,1
gfi_top-t15,bench_link_cycles,1539
gfi_top-t15,cell_area_um2,11085.9
gfi_top-t15,core_area_um2,438359
gfi_top-t15,die_area_um2,442287
gfi_top-t15,excepted_endpoints,754
gfi_top-t15,exceptions,13
gfi_top-t15,hold_slack_ns,-0.078374
gfi_top-t15,link_cycles_times_lanes,1539
gfi_top-t15,max_delays_ns,0.909
gfi_top-t15,period_ns,0.909
gfi_top-t15,power_mw,647.683
gfi_top-t15,setup_slack_ns,-0.133962
gfi_top-t15,synth_cells,41784
gfi_top-t15,timed_endpoints,48602
gfi_top-t15,wire_length_um,1.78877e+06
