name,figure,value
tcf_part,bench_cycles,11786
tcf_part,bench_fill_end_ns,4846
tcf_part,bench_fill_start_ns,646
tcf_part,bench_out_events_per_kcycle,1000
tcf_part,cell_area_um2,498018
tcf_part,core_area_um2,1.52126e+06
tcf_part,die_area_um2,1.57706e+06
tcf_part,excepted_endpoints,0
tcf_part,exceptions,1
tcf_part,hold_slack_ns,0.071949
tcf_part,period_ns,8.333
tcf_part,power_mw,36.0556
tcf_part,setup_slack_ns,0.150629
tcf_part,synth_cells,18913
tcf_part,timed_endpoints,29690
tcf_part,wire_length_um,1.6212e+06
tcf_top,bench_cycles,11786
tcf_top,bench_fill_end_ns,4846
tcf_top,bench_fill_start_ns,646
tcf_top,bench_out_events_per_kcycle,1000
tcf_top,cell_area_um2,192074
tcf_top,core_area_um2,7.70304e+06
tcf_top,die_area_um2,7.80417e+06
tcf_top,excepted_endpoints,2048
tcf_top,exceptions,7
tcf_top,hold_slack_ns,0.094217
tcf_top,max_delays_ns,48.333
tcf_top,period_ns,8.333
tcf_top,power_mw,155.59
tcf_top,setup_slack_ns,0.148837
tcf_top,synth_cells,7726
tcf_top,timed_endpoints,13100
tcf_top,wire_length_um,2.19287e+06
