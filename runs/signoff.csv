name,figure,value
wainscot_trs,bench_line_cycles,320
wainscot_trs,bench_power_end_ns,71172
wainscot_trs,bench_power_start_ns,17412
wainscot_trs,cell_area_um2,1.4712e+06
wainscot_trs,core_area_um2,4.6221e+06
wainscot_trs,die_area_um2,4.81636e+06
wainscot_trs,excepted_endpoints,1272
wainscot_trs,exceptions,14
wainscot_trs,hold_slack_ns,0.074109
wainscot_trs,max_delays_ns,28
wainscot_trs,period_ns,8
wainscot_trs,power_mw,90.5129
wainscot_trs,setup_slack_ns,0.348997
wainscot_trs,synth_cells,73233
wainscot_trs,timed_endpoints,51687
wainscot_trs,wire_length_um,6.34136e+06
