name,figure,value
erj_intake,bench_fixed_lanes_words_per_kcycle,1000
erj_intake,bench_intake_words_per_kcycle,740
erj_intake,bench_latency_cycles,11
erj_intake,bench_out_of_order_words_per_kcycle,1000
erj_intake,bench_words_per_kcycle,1000
erj_intake,cell_area_um2,9378.7
erj_intake,core_area_um2,14520.5
erj_intake,die_area_um2,14611.5
erj_intake,excepted_endpoints,0
erj_intake,exceptions,2
erj_intake,hold_slack_ns,-0.000784
erj_intake,period_ns,0.943
erj_intake,power_mw,17.1888
erj_intake,setup_slack_ns,-0.053475
erj_intake,synth_cells,30025
erj_intake,timed_endpoints,68736
erj_intake,wire_length_um,444570
erj_lane,bench_fixed_lanes_words_per_kcycle,1000
erj_lane,bench_intake_words_per_kcycle,740
erj_lane,bench_latency_cycles,11
erj_lane,bench_out_of_order_words_per_kcycle,1000
erj_lane,bench_words_per_kcycle,1000
erj_lane,cell_area_um2,8296.62
erj_lane,core_area_um2,36422.8
erj_lane,die_area_um2,36513.5
erj_lane,excepted_endpoints,0
erj_lane,exceptions,2
erj_lane,hold_slack_ns,-0.031034
erj_lane,period_ns,0.943
erj_lane,power_mw,59.858
erj_lane,setup_slack_ns,-0.121482
erj_lane,synth_cells,41856
erj_lane,timed_endpoints,47038
erj_lane,wire_length_um,1.02824e+06
