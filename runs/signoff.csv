name,figure,value
trevally_vcs,bench_credit_to_flit_cycles,6
trevally_vcs,bench_minimum_weight_flits_per_kcycle,1000
trevally_vcs,bench_refill_flits_per_kcycle,1000
trevally_vcs,bench_single_vc_flits_per_kcycle,1000
trevally_vcs,bench_tx_flits_per_kcycle,1000
trevally_vcs,bench_withheld_flits_per_kcycle,1000
trevally_vcs,cell_area_um2,8489.34
trevally_vcs,core_area_um2,20710.4
trevally_vcs,die_area_um2,22009.1
trevally_vcs,excepted_endpoints,6710
trevally_vcs,exceptions,28
trevally_vcs,hold_slack_ns,0.0121
trevally_vcs,max_delays_ns,3.759
trevally_vcs,period_ns,1
trevally_vcs,power_mw,148.124
trevally_vcs,setup_slack_ns,0.052372
trevally_vcs,synth_cells,47202
trevally_vcs,timed_endpoints,46346
trevally_vcs,wire_length_um,376373
trevally_vcs_1000,bench_credit_to_flit_cycles,6
trevally_vcs_1000,bench_minimum_weight_flits_per_kcycle,1000
trevally_vcs_1000,bench_refill_flits_per_kcycle,1000
trevally_vcs_1000,bench_single_vc_flits_per_kcycle,1000
trevally_vcs_1000,bench_tx_flits_per_kcycle,1000
trevally_vcs_1000,bench_withheld_flits_per_kcycle,1000
trevally_vcs_1000,cell_area_um2,7945.9
trevally_vcs_1000,core_area_um2,20710.4
trevally_vcs_1000,die_area_um2,22009.1
trevally_vcs_1000,excepted_endpoints,6914
trevally_vcs_1000,exceptions,28
trevally_vcs_1000,hold_slack_ns,0.010693
trevally_vcs_1000,max_delays_ns,3.759
trevally_vcs_1000,period_ns,1
trevally_vcs_1000,power_mw,138.017
trevally_vcs_1000,setup_slack_ns,0.025037
trevally_vcs_1000,standard_cell_power_mw,16.6451
trevally_vcs_1000,synth_cells,39912
trevally_vcs_1000,timed_endpoints,47263
trevally_vcs_1000,wire_length_um,350353
trevally_vcs_1100,bench_credit_to_flit_cycles,6
trevally_vcs_1100,bench_minimum_weight_flits_per_kcycle,1000
trevally_vcs_1100,bench_refill_flits_per_kcycle,1000
trevally_vcs_1100,bench_single_vc_flits_per_kcycle,1000
trevally_vcs_1100,bench_tx_flits_per_kcycle,1000
trevally_vcs_1100,bench_withheld_flits_per_kcycle,1000
trevally_vcs_1100,cell_area_um2,7945.9
trevally_vcs_1100,core_area_um2,20710.4
trevally_vcs_1100,die_area_um2,22009.1
trevally_vcs_1100,excepted_endpoints,6914
trevally_vcs_1100,exceptions,28
trevally_vcs_1100,hold_slack_ns,0.010693
trevally_vcs_1100,max_delays_ns,3.759
trevally_vcs_1100,period_ns,0.909
trevally_vcs_1100,power_mw,146.511
trevally_vcs_1100,setup_slack_ns,0.023932
trevally_vcs_1100,standard_cell_power_mw,17.8041
trevally_vcs_1100,synth_cells,39912
trevally_vcs_1100,timed_endpoints,47263
trevally_vcs_1100,wire_length_um,350353
trevally_vcs_eco,bench_credit_to_flit_cycles,6
trevally_vcs_eco,bench_minimum_weight_flits_per_kcycle,1000
trevally_vcs_eco,bench_refill_flits_per_kcycle,1000
trevally_vcs_eco,bench_single_vc_flits_per_kcycle,1000
trevally_vcs_eco,bench_tx_flits_per_kcycle,1000
trevally_vcs_eco,bench_withheld_flits_per_kcycle,1000
trevally_vcs_eco,cell_area_um2,8202.94
trevally_vcs_eco,core_area_um2,20710.4
trevally_vcs_eco,die_area_um2,22009.1
trevally_vcs_eco,excepted_endpoints,6710
trevally_vcs_eco,exceptions,28
trevally_vcs_eco,hold_slack_ns,0.00618
trevally_vcs_eco,max_delays_ns,3.759
trevally_vcs_eco,period_ns,1
trevally_vcs_eco,power_mw,146.828
trevally_vcs_eco,setup_slack_ns,0.06376
trevally_vcs_eco,synth_cells,46607
trevally_vcs_eco,timed_endpoints,46330
trevally_vcs_eco,wire_length_um,377021
trevally_vcs_h_1000,bench_credit_to_flit_cycles,6
trevally_vcs_h_1000,bench_minimum_weight_flits_per_kcycle,1000
trevally_vcs_h_1000,bench_refill_flits_per_kcycle,1000
trevally_vcs_h_1000,bench_single_vc_flits_per_kcycle,1000
trevally_vcs_h_1000,bench_tx_flits_per_kcycle,1000
trevally_vcs_h_1000,bench_withheld_flits_per_kcycle,1000
trevally_vcs_h_1000,cell_area_um2,7876.98
trevally_vcs_h_1000,core_area_um2,19858.3
trevally_vcs_h_1000,die_area_um2,21130.1
trevally_vcs_h_1000,excepted_endpoints,6914
trevally_vcs_h_1000,exceptions,28
trevally_vcs_h_1000,hold_slack_ns,0.010921
trevally_vcs_h_1000,max_delays_ns,3.759
trevally_vcs_h_1000,period_ns,1
trevally_vcs_h_1000,power_mw,138.436
trevally_vcs_h_1000,setup_slack_ns,0.025227
trevally_vcs_h_1000,standard_cell_power_mw,17.1177
trevally_vcs_h_1000,synth_cells,39912
trevally_vcs_h_1000,timed_endpoints,47263
trevally_vcs_h_1000,wire_length_um,360011
trevally_vcs_h_1100,bench_credit_to_flit_cycles,6
trevally_vcs_h_1100,bench_minimum_weight_flits_per_kcycle,1000
trevally_vcs_h_1100,bench_refill_flits_per_kcycle,1000
trevally_vcs_h_1100,bench_single_vc_flits_per_kcycle,1000
trevally_vcs_h_1100,bench_tx_flits_per_kcycle,1000
trevally_vcs_h_1100,bench_withheld_flits_per_kcycle,1000
trevally_vcs_h_1100,cell_area_um2,7876.98
trevally_vcs_h_1100,core_area_um2,19858.3
trevally_vcs_h_1100,die_area_um2,21130.1
trevally_vcs_h_1100,excepted_endpoints,6914
trevally_vcs_h_1100,exceptions,28
trevally_vcs_h_1100,hold_slack_ns,0.010921
trevally_vcs_h_1100,max_delays_ns,3.759
trevally_vcs_h_1100,period_ns,0.909
trevally_vcs_h_1100,power_mw,146.975
trevally_vcs_h_1100,setup_slack_ns,0.023524
trevally_vcs_h_1100,standard_cell_power_mw,18.3266
trevally_vcs_h_1100,synth_cells,39912
trevally_vcs_h_1100,timed_endpoints,47263
trevally_vcs_h_1100,wire_length_um,360011
trevally_vcs_metal,bench_credit_to_flit_cycles,6
trevally_vcs_metal,bench_minimum_weight_flits_per_kcycle,1000
trevally_vcs_metal,bench_refill_flits_per_kcycle,1000
trevally_vcs_metal,bench_single_vc_flits_per_kcycle,1000
trevally_vcs_metal,bench_tx_flits_per_kcycle,1000
trevally_vcs_metal,bench_withheld_flits_per_kcycle,1000
trevally_vcs_metal,cell_area_um2,8489.34
trevally_vcs_metal,core_area_um2,20710.4
trevally_vcs_metal,die_area_um2,22009.1
trevally_vcs_metal,excepted_endpoints,6712
trevally_vcs_metal,exceptions,28
trevally_vcs_metal,hold_slack_ns,0.0121
trevally_vcs_metal,max_delays_ns,3.759
trevally_vcs_metal,period_ns,1
trevally_vcs_metal,power_mw,148.125
trevally_vcs_metal,setup_slack_ns,0.052372
trevally_vcs_metal,synth_cells,47326
trevally_vcs_metal,timed_endpoints,46348
trevally_vcs_metal,wire_length_um,376476
