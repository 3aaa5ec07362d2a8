name,figure,value
tae,bench_cycles,6846
tae,bench_update_rate_pct,100
tae,bench_vb_to_eqw_cycles,17
tae,cell_area_um2,8023.93
tae,core_area_um2,21042.4
tae,die_area_um2,21711.8
tae,excepted_endpoints,2504
tae,exceptions,22
tae,hold_slack_ns,0.009478
tae,max_delays_ns,0.941176
tae,period_ns,0.941176
tae,power_mw,74.0567
tae,setup_slack_ns,0.032508
tae,synth_cells,48386
tae,timed_endpoints,50966
tae,wire_length_um,344384
tae_1125mhz,bench_cycles,6852
tae_1125mhz,bench_update_rate_pct,100
tae_1125mhz,bench_vb_to_eqw_cycles,17
tae_1125mhz,cell_area_um2,8057.71
tae_1125mhz,core_area_um2,21042.4
tae_1125mhz,die_area_um2,21711.8
tae_1125mhz,excepted_endpoints,2884
tae_1125mhz,exceptions,22
tae_1125mhz,hold_slack_ns,0.008946
tae_1125mhz,max_delays_ns,0.888889
tae_1125mhz,period_ns,0.888889
tae_1125mhz,power_mw,79.8502
tae_1125mhz,setup_slack_ns,0.028443
tae_1125mhz,synth_cells,47879
tae_1125mhz,timed_endpoints,50964
tae_1125mhz,wire_length_um,349333
tae_1_1,bench_cycles,6846
tae_1_1,bench_update_rate_pct,100
tae_1_1,bench_vb_to_eqw_cycles,17
tae_1_1,cell_area_um2,8044.38
tae_1_1,core_area_um2,21042.4
tae_1_1,die_area_um2,21711.8
tae_1_1,excepted_endpoints,2888
tae_1_1,exceptions,22
tae_1_1,hold_slack_ns,0.009478
tae_1_1,max_delays_ns,0.941176
tae_1_1,period_ns,0.941176
tae_1_1,power_mw,74.0648
tae_1_1,setup_slack_ns,0.032514
tae_1_1,synth_cells,48693
tae_1_1,timed_endpoints,50966
tae_1_1,wire_length_um,345739
tae_1_4,bench_cycles,6846
tae_1_4,bench_update_rate_pct,100
tae_1_4,bench_vb_to_eqw_cycles,17
tae_1_4,cell_area_um2,8150.32
tae_1_4,core_area_um2,18327.9
tae_1_4,die_area_um2,18952.8
tae_1_4,excepted_endpoints,2884
tae_1_4,exceptions,22
tae_1_4,hold_slack_ns,0.009027
tae_1_4,max_delays_ns,0.941176
tae_1_4,period_ns,0.941176
tae_1_4,power_mw,73.085
tae_1_4,setup_slack_ns,0.024143
tae_1_4,synth_cells,48319
tae_1_4,timed_endpoints,51036
tae_1_4,wire_length_um,323638
tae_1_5,bench_cycles,6846
tae_1_5,bench_update_rate_pct,100
tae_1_5,bench_vb_to_eqw_cycles,17
tae_1_5,cell_area_um2,8214.66
tae_1_5,core_area_um2,18327.9
tae_1_5,die_area_um2,18952.8
tae_1_5,excepted_endpoints,2884
tae_1_5,exceptions,22
tae_1_5,hold_slack_ns,0.007538
tae_1_5,max_delays_ns,0.941176
tae_1_5,period_ns,0.941176
tae_1_5,power_mw,74.0862
tae_1_5,setup_slack_ns,0.034046
tae_1_5,synth_cells,48230
tae_1_5,timed_endpoints,51036
tae_1_5,wire_length_um,325076
tae_1_6,bench_cycles,6846
tae_1_6,bench_update_rate_pct,100
tae_1_6,bench_vb_to_eqw_cycles,17
tae_1_6,cell_area_um2,8214.66
tae_1_6,core_area_um2,18327.9
tae_1_6,die_area_um2,18952.8
tae_1_6,excepted_endpoints,2888
tae_1_6,exceptions,22
tae_1_6,hold_slack_ns,0.007535
tae_1_6,max_delays_ns,0.941176
tae_1_6,period_ns,0.941176
tae_1_6,power_mw,74.089
tae_1_6,setup_slack_ns,0.034051
tae_1_6,synth_cells,47840
tae_1_6,timed_endpoints,51042
tae_1_6,wire_length_um,325358
tae_1_7,bench_cycles,6846
tae_1_7,bench_update_rate_pct,100
tae_1_7,bench_vb_to_eqw_cycles,17
tae_1_7,cell_area_um2,8157.39
tae_1_7,core_area_um2,18327.9
tae_1_7,die_area_um2,18952.8
tae_1_7,excepted_endpoints,2956
tae_1_7,exceptions,22
tae_1_7,hold_slack_ns,0.009528
tae_1_7,max_delays_ns,0.941176
tae_1_7,period_ns,0.941176
tae_1_7,power_mw,73.6398
tae_1_7,setup_slack_ns,0.028306
tae_1_7,synth_cells,48308
tae_1_7,timed_endpoints,51261
tae_1_7,wire_length_um,326710
tae_1_8,bench_cycles,29385
tae_1_8,bench_update_rate_pct,100
tae_1_8,bench_vb_to_eqw_cycles,17
tae_1_8,cell_area_um2,8177.38
tae_1_8,core_area_um2,18327.9
tae_1_8,die_area_um2,18952.8
tae_1_8,excepted_endpoints,2996
tae_1_8,exceptions,22
tae_1_8,hold_slack_ns,0.009367
tae_1_8,max_delays_ns,0.941176
tae_1_8,period_ns,0.941176
tae_1_8,power_mw,77.7306
tae_1_8,setup_slack_ns,0.036401
tae_1_8,synth_cells,48352
tae_1_8,timed_endpoints,51335
tae_1_8,wire_length_um,325070
tae_compact,bench_cycles,6846
tae_compact,bench_update_rate_pct,100
tae_compact,bench_vb_to_eqw_cycles,17
tae_compact,cell_area_um2,7993.88
tae_compact,core_area_um2,18327.9
tae_compact,die_area_um2,18952.8
tae_compact,excepted_endpoints,2884
tae_compact,exceptions,22
tae_compact,hold_slack_ns,0.009027
tae_compact,max_delays_ns,0.941176
tae_compact,period_ns,0.941176
tae_compact,power_mw,73.0627
tae_compact,setup_slack_ns,0.02424
tae_compact,synth_cells,48718
tae_compact,timed_endpoints,50964
tae_compact,wire_length_um,322665
