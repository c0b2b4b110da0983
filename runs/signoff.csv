name,figure,value
erj,bench_fixed_lanes_words_per_kcycle,1000
erj,bench_intake_words_per_kcycle,739
erj,bench_latency_cycles,11
erj,bench_out_of_order_words_per_kcycle,1000
erj,bench_words_per_kcycle,1000
erj,cell_area_um2,5229.73
erj,core_area_um2,214775
erj,die_area_um2,214980
erj,excepted_endpoints,2142
erj,exceptions,16
erj,hold_slack_ns,-0.015892
erj,max_delays_ns,2.52905
erj,period_ns,0.943
erj,power_mw,315.79
erj,setup_slack_ns,-0.074336
erj,synth_cells,7521
erj,timed_endpoints,31501
erj,wire_length_um,2.04175e+06
erj_intake,bench_fixed_lanes_words_per_kcycle,1000
erj_intake,bench_intake_words_per_kcycle,739
erj_intake,bench_latency_cycles,11
erj_intake,bench_out_of_order_words_per_kcycle,1000
erj_intake,bench_words_per_kcycle,1000
erj_intake,cell_area_um2,9150.35
erj_intake,core_area_um2,15807.3
erj_intake,die_area_um2,15895.4
erj_intake,excepted_endpoints,0
erj_intake,exceptions,2
erj_intake,hold_slack_ns,0.002482
erj_intake,period_ns,0.943
erj_intake,power_mw,19.842
erj_intake,setup_slack_ns,0.003413
erj_intake,synth_cells,30177
erj_intake,timed_endpoints,72464
erj_intake,wire_length_um,446805
erj_lane,bench_fixed_lanes_words_per_kcycle,1000
erj_lane,bench_intake_words_per_kcycle,739
erj_lane,bench_latency_cycles,11
erj_lane,bench_out_of_order_words_per_kcycle,1000
erj_lane,bench_words_per_kcycle,1000
erj_lane,cell_area_um2,8180.37
erj_lane,core_area_um2,37816
erj_lane,die_area_um2,37910.2
erj_lane,excepted_endpoints,0
erj_lane,exceptions,2
erj_lane,hold_slack_ns,0.002564
erj_lane,period_ns,0.943
erj_lane,power_mw,63.479
erj_lane,setup_slack_ns,-0.020128
erj_lane,synth_cells,42143
erj_lane,timed_endpoints,50196
erj_lane,wire_length_um,978322
erj_lane_revb,bench_drop_idle_cycles,0
erj_lane_revb,bench_fixed_lanes_words_per_kcycle,1000
erj_lane_revb,bench_flag_lanes,4
erj_lane_revb,bench_intake_words_per_kcycle,739
erj_lane_revb,bench_latency_cycles,11
erj_lane_revb,bench_out_of_order_words_per_kcycle,1000
erj_lane_revb,bench_words_per_kcycle,1000
erj_lane_revb,cell_area_um2,8180.37
erj_lane_revb,core_area_um2,37816
erj_lane_revb,die_area_um2,37910.2
erj_lane_revb,excepted_endpoints,0
erj_lane_revb,exceptions,2
erj_lane_revb,hold_slack_ns,0.002358
erj_lane_revb,period_ns,0.943
erj_lane_revb,power_mw,63.4796
erj_lane_revb,setup_slack_ns,-0.020128
erj_lane_revb,synth_cells,42175
erj_lane_revb,timed_endpoints,50200
erj_lane_revb,wire_length_um,978504
erj_revb,bench_drop_idle_cycles,0
erj_revb,bench_fixed_lanes_words_per_kcycle,1000
erj_revb,bench_flag_lanes,4
erj_revb,bench_intake_words_per_kcycle,739
erj_revb,bench_latency_cycles,11
erj_revb,bench_out_of_order_words_per_kcycle,1000
erj_revb,bench_words_per_kcycle,1000
erj_revb,cell_area_um2,5229.73
erj_revb,core_area_um2,214775
erj_revb,die_area_um2,214980
erj_revb,excepted_endpoints,2142
erj_revb,exceptions,14
erj_revb,hold_slack_ns,-0.020411
erj_revb,max_delays_ns,2.52905
erj_revb,period_ns,0.943
erj_revb,power_mw,315.792
erj_revb,setup_slack_ns,-0.08092
erj_revb,synth_cells,7521
erj_revb,timed_endpoints,31525
erj_revb,wire_length_um,2.04175e+06
