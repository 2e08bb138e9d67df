name,figure,value
tcf_part,bench_cycles,11786
tcf_part,bench_fill_end_ns,4846
tcf_part,bench_fill_start_ns,646
tcf_part,bench_out_events_per_kcycle,1000
tcf_part,cell_area_um2,530893
tcf_part,core_area_um2,1.56086e+06
tcf_part,die_area_um2,1.59155e+06
tcf_part,excepted_endpoints,0
tcf_part,exceptions,1
tcf_part,hold_slack_ns,0.045288
tcf_part,period_ns,8.333
tcf_part,power_mw,37.4158
tcf_part,setup_slack_ns,0.273908
tcf_part,synth_cells,20964
tcf_part,timed_endpoints,31014
tcf_part,wire_length_um,1.71575e+06
tcf_part_filled,bench_cycles,11786
tcf_part_filled,bench_fill_end_ns,4846
tcf_part_filled,bench_fill_start_ns,646
tcf_part_filled,bench_out_events_per_kcycle,1000
tcf_part_filled,cell_area_um2,530893
tcf_part_filled,core_area_um2,1.56086e+06
tcf_part_filled,die_area_um2,1.59155e+06
tcf_part_filled,excepted_endpoints,0
tcf_part_filled,exceptions,1
tcf_part_filled,hold_slack_ns,0.045288
tcf_part_filled,period_ns,8.333
tcf_part_filled,power_mw,37.4158
tcf_part_filled,setup_slack_ns,0.273908
tcf_part_filled,synth_cells,20964
tcf_part_filled,timed_endpoints,31014
tcf_part_filled,wire_length_um,1.71575e+06
tcf_top,bench_cycles,11786
tcf_top,bench_fill_end_ns,4846
tcf_top,bench_fill_start_ns,646
tcf_top,bench_out_events_per_kcycle,1000
tcf_top,cell_area_um2,201393
tcf_top,core_area_um2,7.76799e+06
tcf_top,die_area_um2,7.85681e+06
tcf_top,excepted_endpoints,2080
tcf_top,exceptions,7
tcf_top,hold_slack_ns,0.078399
tcf_top,max_delays_ns,48.333
tcf_top,period_ns,8.333
tcf_top,power_mw,161.98
tcf_top,setup_slack_ns,0.836874
tcf_top,synth_cells,7676
tcf_top,timed_endpoints,13303
tcf_top,wire_length_um,2.2033e+06
tcf_top_eco,bench_cycles,11786
tcf_top_eco,bench_fill_end_ns,4846
tcf_top_eco,bench_fill_start_ns,646
tcf_top_eco,bench_out_events_per_kcycle,1000
tcf_top_eco,cell_area_um2,202482
tcf_top_eco,core_area_um2,7.70304e+06
tcf_top_eco,die_area_um2,7.80417e+06
tcf_top_eco,excepted_endpoints,2050
tcf_top_eco,exceptions,7
tcf_top_eco,hold_slack_ns,0.041712
tcf_top_eco,max_delays_ns,48.333
tcf_top_eco,period_ns,8.333
tcf_top_eco,power_mw,156.988
tcf_top_eco,setup_slack_ns,0.579957
tcf_top_eco,synth_cells,7732
tcf_top_eco,timed_endpoints,13244
tcf_top_eco,wire_length_um,2.17003e+06
tcf_top_filled,bench_cycles,11786
tcf_top_filled,bench_fill_end_ns,4846
tcf_top_filled,bench_fill_start_ns,646
tcf_top_filled,bench_out_events_per_kcycle,1000
tcf_top_filled,cell_area_um2,201393
tcf_top_filled,core_area_um2,7.76799e+06
tcf_top_filled,die_area_um2,7.85681e+06
tcf_top_filled,excepted_endpoints,2080
tcf_top_filled,exceptions,7
tcf_top_filled,hold_slack_ns,0.078399
tcf_top_filled,max_delays_ns,48.333
tcf_top_filled,period_ns,8.333
tcf_top_filled,power_mw,161.98
tcf_top_filled,setup_slack_ns,0.836874
tcf_top_filled,synth_cells,7676
tcf_top_filled,timed_endpoints,13303
tcf_top_filled,wire_length_um,2.2033e+06
