name,figure,value
erj,bench_fixed_lanes_words_per_kcycle,1000
erj,bench_intake_words_per_kcycle,740
erj,bench_latency_cycles,11
erj,bench_out_of_order_words_per_kcycle,1000
erj,bench_words_per_kcycle,1000
erj,cell_area_um2,4550.53
erj,core_area_um2,200315
erj,die_area_um2,200513
erj,excepted_endpoints,2118
erj,exceptions,16
erj,hold_slack_ns,-0.046914
erj,max_delays_ns,2.58351
erj,period_ns,0.943
erj,power_mw,301.218
erj,setup_slack_ns,-0.164466
erj,synth_cells,7380
erj,timed_endpoints,31271
erj,wire_length_um,2.14797e+06
erj_intake,bench_fixed_lanes_words_per_kcycle,1000
erj_intake,bench_intake_words_per_kcycle,740
erj_intake,bench_latency_cycles,11
erj_intake,bench_out_of_order_words_per_kcycle,1000
erj_intake,bench_words_per_kcycle,1000
erj_intake,cell_area_um2,9448.16
erj_intake,core_area_um2,14520.5
erj_intake,die_area_um2,14611.5
erj_intake,excepted_endpoints,0
erj_intake,exceptions,2
erj_intake,hold_slack_ns,-0.001002
erj_intake,period_ns,0.943
erj_intake,power_mw,17.2481
erj_intake,setup_slack_ns,-0.067688
erj_intake,synth_cells,30025
erj_intake,timed_endpoints,68736
erj_intake,wire_length_um,441156
erj_lane,bench_fixed_lanes_words_per_kcycle,1000
erj_lane,bench_intake_words_per_kcycle,740
erj_lane,bench_latency_cycles,11
erj_lane,bench_out_of_order_words_per_kcycle,1000
erj_lane,bench_words_per_kcycle,1000
erj_lane,cell_area_um2,8247.64
erj_lane,core_area_um2,36422.8
erj_lane,die_area_um2,36513.5
erj_lane,excepted_endpoints,0
erj_lane,exceptions,2
erj_lane,hold_slack_ns,-0.039109
erj_lane,period_ns,0.943
erj_lane,power_mw,59.9924
erj_lane,setup_slack_ns,-0.189653
erj_lane,synth_cells,41843
erj_lane,timed_endpoints,47050
erj_lane,wire_length_um,1.03831e+06
