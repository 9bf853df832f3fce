name,figure,value
lomnica_pucch,bench_prb_cycles,11520
lomnica_pucch,bench_stall_cycles,28800
lomnica_pucch,cell_area_um2,9408.65
lomnica_pucch,core_area_um2,43861.3
lomnica_pucch,die_area_um2,44789.8
lomnica_pucch,excepted_endpoints,314
lomnica_pucch,exceptions,19
lomnica_pucch,hold_slack_ns,0.002859
lomnica_pucch,max_delays_ns,0.9
lomnica_pucch,period_ns,0.90422
lomnica_pucch,power_mw,54.4481
lomnica_pucch,setup_slack_ns,0.036914
lomnica_pucch,synth_cells,49649
lomnica_pucch,timed_endpoints,55190
lomnica_pucch,wire_length_um,405443
lomnica_pucch_fast,bench_prb_cycles,11520
lomnica_pucch_fast,bench_stall_cycles,28800
lomnica_pucch_fast,cell_area_um2,9450.3
lomnica_pucch_fast,core_area_um2,43861.3
lomnica_pucch_fast,die_area_um2,44789.8
lomnica_pucch_fast,excepted_endpoints,314
lomnica_pucch_fast,exceptions,19
lomnica_pucch_fast,hold_slack_ns,0.003401
lomnica_pucch_fast,max_delays_ns,0.8
lomnica_pucch_fast,period_ns,0.8138
lomnica_pucch_fast,power_mw,60.5064
lomnica_pucch_fast,setup_slack_ns,0.02999
lomnica_pucch_fast,synth_cells,50841
lomnica_pucch_fast,timed_endpoints,55194
lomnica_pucch_fast,wire_length_um,410568
lomnica_pucch_fast_recovered,bench_prb_cycles,11520
lomnica_pucch_fast_recovered,bench_stall_cycles,28800
lomnica_pucch_fast_recovered,cell_area_um2,9450.3
lomnica_pucch_fast_recovered,core_area_um2,43861.3
lomnica_pucch_fast_recovered,die_area_um2,44789.8
lomnica_pucch_fast_recovered,excepted_endpoints,314
lomnica_pucch_fast_recovered,exceptions,19
lomnica_pucch_fast_recovered,hold_slack_ns,0.003401
lomnica_pucch_fast_recovered,max_delays_ns,0.8
lomnica_pucch_fast_recovered,period_ns,0.8138
lomnica_pucch_fast_recovered,power_mw,60.3575
lomnica_pucch_fast_recovered,setup_slack_ns,0.015079
lomnica_pucch_fast_recovered,synth_cells,50841
lomnica_pucch_fast_recovered,timed_endpoints,55194
lomnica_pucch_fast_recovered,wire_length_um,410568
lomnica_pucch_lp,bench_prb_cycles,11520
lomnica_pucch_lp,bench_stall_cycles,28800
lomnica_pucch_lp,cell_area_um2,9395.86
lomnica_pucch_lp,core_area_um2,43861.3
lomnica_pucch_lp,die_area_um2,44789.8
lomnica_pucch_lp,excepted_endpoints,314
lomnica_pucch_lp,exceptions,19
lomnica_pucch_lp,hold_slack_ns,0.008106
lomnica_pucch_lp,max_delays_ns,0.9
lomnica_pucch_lp,period_ns,0.90422
lomnica_pucch_lp,power_mw,51.8618
lomnica_pucch_lp,setup_slack_ns,0.0304
lomnica_pucch_lp,synth_cells,49522
lomnica_pucch_lp,timed_endpoints,55252
lomnica_pucch_lp,wire_length_um,412290
lomnica_pucch_lp_recovered,bench_prb_cycles,11520
lomnica_pucch_lp_recovered,bench_stall_cycles,28800
lomnica_pucch_lp_recovered,cell_area_um2,9395.86
lomnica_pucch_lp_recovered,core_area_um2,43861.3
lomnica_pucch_lp_recovered,die_area_um2,44789.8
lomnica_pucch_lp_recovered,excepted_endpoints,314
lomnica_pucch_lp_recovered,exceptions,19
lomnica_pucch_lp_recovered,hold_slack_ns,0.008106
lomnica_pucch_lp_recovered,max_delays_ns,0.9
lomnica_pucch_lp_recovered,period_ns,0.90422
lomnica_pucch_lp_recovered,power_mw,51.7514
lomnica_pucch_lp_recovered,setup_slack_ns,0.015378
lomnica_pucch_lp_recovered,synth_cells,49522
lomnica_pucch_lp_recovered,timed_endpoints,55252
lomnica_pucch_lp_recovered,wire_length_um,412290
lomnica_pucch_r13,bench_prb_cycles,11520
lomnica_pucch_r13,bench_stall_cycles,28800
lomnica_pucch_r13,cell_area_um2,9408.65
lomnica_pucch_r13,core_area_um2,43861.3
lomnica_pucch_r13,die_area_um2,44789.8
lomnica_pucch_r13,excepted_endpoints,318
lomnica_pucch_r13,exceptions,19
lomnica_pucch_r13,hold_slack_ns,0.002859
lomnica_pucch_r13,max_delays_ns,0.9
lomnica_pucch_r13,period_ns,0.90422
lomnica_pucch_r13,power_mw,54.3326
lomnica_pucch_r13,setup_slack_ns,0.015091
lomnica_pucch_r13,synth_cells,49691
lomnica_pucch_r13,timed_endpoints,55196
lomnica_pucch_r13,wire_length_um,406728
lomnica_pucch_recovered,bench_prb_cycles,11520
lomnica_pucch_recovered,bench_stall_cycles,28800
lomnica_pucch_recovered,cell_area_um2,9408.65
lomnica_pucch_recovered,core_area_um2,43861.3
lomnica_pucch_recovered,die_area_um2,44789.8
lomnica_pucch_recovered,excepted_endpoints,314
lomnica_pucch_recovered,exceptions,19
lomnica_pucch_recovered,hold_slack_ns,0.002859
lomnica_pucch_recovered,max_delays_ns,0.9
lomnica_pucch_recovered,period_ns,0.90422
lomnica_pucch_recovered,power_mw,54.333
lomnica_pucch_recovered,setup_slack_ns,0.015332
lomnica_pucch_recovered,synth_cells,49649
lomnica_pucch_recovered,timed_endpoints,55190
lomnica_pucch_recovered,wire_length_um,405443
lomnica_pucch_rect,bench_prb_cycles,11520
lomnica_pucch_rect,bench_stall_cycles,28800
lomnica_pucch_rect,cell_area_um2,9293.16
lomnica_pucch_rect,core_area_um2,34948.3
lomnica_pucch_rect,die_area_um2,35777.6
lomnica_pucch_rect,excepted_endpoints,314
lomnica_pucch_rect,exceptions,19
lomnica_pucch_rect,hold_slack_ns,0.004099
lomnica_pucch_rect,max_delays_ns,0.9
lomnica_pucch_rect,period_ns,0.90422
lomnica_pucch_rect,power_mw,54.2296
lomnica_pucch_rect,setup_slack_ns,0.03786
lomnica_pucch_rect,synth_cells,49691
lomnica_pucch_rect,timed_endpoints,55194
lomnica_pucch_rect,wire_length_um,416302
lomnica_pucch_rect_recovered,bench_prb_cycles,11520
lomnica_pucch_rect_recovered,bench_stall_cycles,28800
lomnica_pucch_rect_recovered,cell_area_um2,9293.16
lomnica_pucch_rect_recovered,core_area_um2,34948.3
lomnica_pucch_rect_recovered,die_area_um2,35777.6
lomnica_pucch_rect_recovered,excepted_endpoints,314
lomnica_pucch_rect_recovered,exceptions,19
lomnica_pucch_rect_recovered,hold_slack_ns,0.004099
lomnica_pucch_rect_recovered,max_delays_ns,0.9
lomnica_pucch_rect_recovered,period_ns,0.90422
lomnica_pucch_rect_recovered,power_mw,54.1189
lomnica_pucch_rect_recovered,setup_slack_ns,0.015176
lomnica_pucch_rect_recovered,synth_cells,49691
lomnica_pucch_rect_recovered,timed_endpoints,55194
lomnica_pucch_rect_recovered,wire_length_um,416302
lomnica_pucch_wide,bench_prb_cycles,11520
lomnica_pucch_wide,bench_stall_cycles,28800
lomnica_pucch_wide,cell_area_um2,9273.58
lomnica_pucch_wide,core_area_um2,40820.5
lomnica_pucch_wide,die_area_um2,44789.8
lomnica_pucch_wide,excepted_endpoints,314
lomnica_pucch_wide,exceptions,19
lomnica_pucch_wide,hold_slack_ns,0.000882
lomnica_pucch_wide,max_delays_ns,0.9
lomnica_pucch_wide,period_ns,0.90422
lomnica_pucch_wide,power_mw,44.3423
lomnica_pucch_wide,setup_slack_ns,0.026863
lomnica_pucch_wide,synth_cells,49397
lomnica_pucch_wide,timed_endpoints,55134
lomnica_pucch_wide,wire_length_um,356165
lomnica_pucch_wide_recovered,bench_prb_cycles,11520
lomnica_pucch_wide_recovered,bench_stall_cycles,28800
lomnica_pucch_wide_recovered,cell_area_um2,9273.58
lomnica_pucch_wide_recovered,core_area_um2,40820.5
lomnica_pucch_wide_recovered,die_area_um2,44789.8
lomnica_pucch_wide_recovered,excepted_endpoints,314
lomnica_pucch_wide_recovered,exceptions,19
lomnica_pucch_wide_recovered,hold_slack_ns,0.000882
lomnica_pucch_wide_recovered,max_delays_ns,0.9
lomnica_pucch_wide_recovered,period_ns,0.90422
lomnica_pucch_wide_recovered,power_mw,44.2031
lomnica_pucch_wide_recovered,setup_slack_ns,0.015411
lomnica_pucch_wide_recovered,synth_cells,49397
lomnica_pucch_wide_recovered,timed_endpoints,55134
lomnica_pucch_wide_recovered,wire_length_um,356165
