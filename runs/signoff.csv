name,figure,value
wainscot_trs,bench_line_cycles,320
wainscot_trs,bench_power_end_ns,70668
wainscot_trs,bench_power_start_ns,16908
wainscot_trs,cell_area_um2,1.50821e+06
wainscot_trs,core_area_um2,4.6221e+06
wainscot_trs,die_area_um2,4.81636e+06
wainscot_trs,excepted_endpoints,1206
wainscot_trs,exceptions,16
wainscot_trs,hold_slack_ns,0.072447
wainscot_trs,max_delays_ns,28
wainscot_trs,period_ns,8
wainscot_trs,power_mw,83.8101
wainscot_trs,setup_slack_ns,0.515149
wainscot_trs,synth_cells,73384
wainscot_trs,timed_endpoints,51747
wainscot_trs,wire_length_um,6.32664e+06
wainscot_trs_133,bench_line_cycles,320
wainscot_trs_133,bench_power_end_ns,66364
wainscot_trs_133,bench_power_start_ns,15964
wainscot_trs_133,cell_area_um2,1.50821e+06
wainscot_trs_133,core_area_um2,4.6221e+06
wainscot_trs_133,die_area_um2,4.81636e+06
wainscot_trs_133,excepted_endpoints,1206
wainscot_trs_133,exceptions,16
wainscot_trs_133,hold_slack_ns,0.072447
wainscot_trs_133,max_delays_ns,27.5
wainscot_trs_133,period_ns,7.5
wainscot_trs_133,power_mw,89.3884
wainscot_trs_133,setup_slack_ns,0.015149
wainscot_trs_133,synth_cells,73384
wainscot_trs_133,timed_endpoints,51747
wainscot_trs_133,wire_length_um,6.32664e+06
wainscot_trs_eco2,bench_line_cycles,320
wainscot_trs_eco2,bench_power_end_ns,71172
wainscot_trs_eco2,bench_power_start_ns,17412
wainscot_trs_eco2,cell_area_um2,1.5042e+06
wainscot_trs_eco2,core_area_um2,4.6221e+06
wainscot_trs_eco2,die_area_um2,4.81636e+06
wainscot_trs_eco2,excepted_endpoints,1272
wainscot_trs_eco2,exceptions,14
wainscot_trs_eco2,hold_slack_ns,0.094159
wainscot_trs_eco2,max_delays_ns,28
wainscot_trs_eco2,period_ns,8
wainscot_trs_eco2,power_mw,83.2206
wainscot_trs_eco2,setup_slack_ns,0.295378
wainscot_trs_eco2,synth_cells,73125
wainscot_trs_eco2,timed_endpoints,51737
wainscot_trs_eco2,wire_length_um,6.38094e+06
