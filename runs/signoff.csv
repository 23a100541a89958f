name,figure,value
topaz_auc,bench_cycles,1.92631e+06
topaz_auc,bench_hot_rmws_after_probe,132
topaz_auc,bench_hot_updates_per_kcycle,1657
topaz_auc,bench_max_age_request_gap,23
topaz_auc,bench_most_completions_in_cycle,64
topaz_auc,bench_rmw_per_kcycle,3970.8
topaz_auc,bench_rmw_per_kcycle_lowest_window,3957.9
topaz_auc,bench_round_robin_breaks,0
topaz_auc,bench_sequential_rmw_per_kcycle,2342
topaz_auc,bench_stride_rmw_per_kcycle,4000
topaz_auc,cell_area_um2,1637.6
topaz_auc,core_area_um2,80618.8
topaz_auc,die_area_um2,81924.2
topaz_auc,excepted_endpoints,28
topaz_auc,exceptions,19
topaz_auc,hold_slack_ns,0.004043
topaz_auc,max_delays_ns,0.5
topaz_auc,period_ns,1
topaz_auc,power_mw,293.901
topaz_auc,setup_slack_ns,0.030607
topaz_auc,synth_cells,3443
topaz_auc,timed_endpoints,20717
topaz_auc,wire_length_um,402568
topaz_auc-revb,bench_cycles,1.9262e+06
topaz_auc-revb,bench_hot_rmws_after_probe,132
topaz_auc-revb,bench_hot_updates_per_kcycle,1657
topaz_auc-revb,bench_max_age_request_gap,23
topaz_auc-revb,bench_most_completions_in_cycle,64
topaz_auc-revb,bench_rmw_per_kcycle,3970.7
topaz_auc-revb,bench_rmw_per_kcycle_lowest_window,3960
topaz_auc-revb,bench_round_robin_breaks,0
topaz_auc-revb,bench_row_miss_longest_wait,8
topaz_auc-revb,bench_sequential_rmw_per_kcycle,2342
topaz_auc-revb,bench_stride_rmw_per_kcycle,4000
topaz_auc-revb,cell_area_um2,1637.6
topaz_auc-revb,core_area_um2,80618.8
topaz_auc-revb,die_area_um2,81924.2
topaz_auc-revb,excepted_endpoints,28
topaz_auc-revb,exceptions,19
topaz_auc-revb,hold_slack_ns,0.008189
topaz_auc-revb,max_delays_ns,0.5
topaz_auc-revb,period_ns,1
topaz_auc-revb,power_mw,295.853
topaz_auc-revb,setup_slack_ns,0.030607
topaz_auc-revb,synth_cells,3443
topaz_auc-revb,timed_endpoints,20729
topaz_auc-revb,wire_length_um,402568
topaz_auc-revb_carry,bench_cycles,1.92631e+06
topaz_auc-revb_carry,bench_hot_rmws_after_probe,132
topaz_auc-revb_carry,bench_hot_updates_per_kcycle,1657
topaz_auc-revb_carry,bench_max_age_request_gap,23
topaz_auc-revb_carry,bench_most_completions_in_cycle,64
topaz_auc-revb_carry,bench_rmw_per_kcycle,3970.8
topaz_auc-revb_carry,bench_rmw_per_kcycle_lowest_window,3957.9
topaz_auc-revb_carry,bench_round_robin_breaks,0
topaz_auc-revb_carry,bench_sequential_rmw_per_kcycle,2342
topaz_auc-revb_carry,bench_stride_rmw_per_kcycle,4000
topaz_auc-revb_carry,cell_area_um2,1637.6
topaz_auc-revb_carry,core_area_um2,80618.8
topaz_auc-revb_carry,die_area_um2,81924.2
topaz_auc-revb_carry,excepted_endpoints,28
topaz_auc-revb_carry,exceptions,19
topaz_auc-revb_carry,hold_slack_ns,0.003979
topaz_auc-revb_carry,max_delays_ns,0.5
topaz_auc-revb_carry,period_ns,1
topaz_auc-revb_carry,power_mw,293.94
topaz_auc-revb_carry,setup_slack_ns,0.030607
topaz_auc-revb_carry,synth_cells,3443
topaz_auc-revb_carry,timed_endpoints,20729
topaz_auc-revb_carry,wire_length_um,402568
topaz_dist,bench_cycles,1.92631e+06
topaz_dist,bench_hot_rmws_after_probe,132
topaz_dist,bench_hot_updates_per_kcycle,1657
topaz_dist,bench_max_age_request_gap,23
topaz_dist,bench_most_completions_in_cycle,64
topaz_dist,bench_rmw_per_kcycle,3970.8
topaz_dist,bench_rmw_per_kcycle_lowest_window,3957.9
topaz_dist,bench_round_robin_breaks,0
topaz_dist,bench_sequential_rmw_per_kcycle,2342
topaz_dist,bench_stride_rmw_per_kcycle,4000
topaz_dist,cell_area_um2,3086.5
topaz_dist,core_area_um2,9557.31
topaz_dist,die_area_um2,10123.8
topaz_dist,excepted_endpoints,0
topaz_dist,exceptions,3
topaz_dist,hold_slack_ns,0.001172
topaz_dist,period_ns,1
topaz_dist,power_mw,75.5958
topaz_dist,setup_slack_ns,0.020982
topaz_dist,synth_cells,14183
topaz_dist,timed_endpoints,27813
topaz_dist,wire_length_um,176674
topaz_slice,bench_cycles,1.92631e+06
topaz_slice,bench_hot_rmws_after_probe,132
topaz_slice,bench_hot_updates_per_kcycle,1657
topaz_slice,bench_max_age_request_gap,23
topaz_slice,bench_most_completions_in_cycle,64
topaz_slice,bench_rmw_per_kcycle,3970.8
topaz_slice,bench_rmw_per_kcycle_lowest_window,3957.9
topaz_slice,bench_round_robin_breaks,0
topaz_slice,bench_sequential_rmw_per_kcycle,2342
topaz_slice,bench_stride_rmw_per_kcycle,4000
topaz_slice,cell_area_um2,5769.73
topaz_slice,core_area_um2,11042.5
topaz_slice,die_area_um2,11512.8
topaz_slice,excepted_endpoints,0
topaz_slice,exceptions,3
topaz_slice,hold_slack_ns,0.006366
topaz_slice,period_ns,1
topaz_slice,power_mw,50.5106
topaz_slice,setup_slack_ns,0.000928
topaz_slice,synth_cells,29810
topaz_slice,timed_endpoints,43068
topaz_slice,wire_length_um,227962
topaz_slice-revb,bench_cycles,1.9262e+06
topaz_slice-revb,bench_hot_rmws_after_probe,132
topaz_slice-revb,bench_hot_updates_per_kcycle,1657
topaz_slice-revb,bench_max_age_request_gap,23
topaz_slice-revb,bench_most_completions_in_cycle,64
topaz_slice-revb,bench_rmw_per_kcycle,3970.7
topaz_slice-revb,bench_rmw_per_kcycle_lowest_window,3960
topaz_slice-revb,bench_round_robin_breaks,0
topaz_slice-revb,bench_row_miss_longest_wait,8
topaz_slice-revb,bench_sequential_rmw_per_kcycle,2342
topaz_slice-revb,bench_stride_rmw_per_kcycle,4000
topaz_slice-revb,cell_area_um2,5769.73
topaz_slice-revb,core_area_um2,11042.5
topaz_slice-revb,die_area_um2,11512.8
topaz_slice-revb,excepted_endpoints,0
topaz_slice-revb,exceptions,3
topaz_slice-revb,hold_slack_ns,0.004049
topaz_slice-revb,period_ns,1
topaz_slice-revb,power_mw,50.9976
topaz_slice-revb,setup_slack_ns,0.001764
topaz_slice-revb,synth_cells,30205
topaz_slice-revb,timed_endpoints,43344
topaz_slice-revb,wire_length_um,251682
topaz_slice-revb_carry,bench_cycles,1.92631e+06
topaz_slice-revb_carry,bench_hot_rmws_after_probe,132
topaz_slice-revb_carry,bench_hot_updates_per_kcycle,1657
topaz_slice-revb_carry,bench_max_age_request_gap,23
topaz_slice-revb_carry,bench_most_completions_in_cycle,64
topaz_slice-revb_carry,bench_rmw_per_kcycle,3970.8
topaz_slice-revb_carry,bench_rmw_per_kcycle_lowest_window,3957.9
topaz_slice-revb_carry,bench_round_robin_breaks,0
topaz_slice-revb_carry,bench_sequential_rmw_per_kcycle,2342
topaz_slice-revb_carry,bench_stride_rmw_per_kcycle,4000
topaz_slice-revb_carry,cell_area_um2,5769.73
topaz_slice-revb_carry,core_area_um2,11042.5
topaz_slice-revb_carry,die_area_um2,11512.8
topaz_slice-revb_carry,excepted_endpoints,0
topaz_slice-revb_carry,exceptions,3
topaz_slice-revb_carry,hold_slack_ns,0.006107
topaz_slice-revb_carry,period_ns,1
topaz_slice-revb_carry,power_mw,50.5202
topaz_slice-revb_carry,setup_slack_ns,0.00102
topaz_slice-revb_carry,synth_cells,29734
topaz_slice-revb_carry,timed_endpoints,43083
topaz_slice-revb_carry,wire_length_um,228978
