name,figure,value
wainscot_trs,bench_line_cycles,320
wainscot_trs,bench_power_end_ns,71172
wainscot_trs,bench_power_start_ns,17412
wainscot_trs,cell_area_um2,1.51674e+06
wainscot_trs,core_area_um2,4.6221e+06
wainscot_trs,die_area_um2,4.81636e+06
wainscot_trs,excepted_endpoints,1272
wainscot_trs,exceptions,14
wainscot_trs,hold_slack_ns,0.025866
wainscot_trs,max_delays_ns,28
wainscot_trs,period_ns,8
wainscot_trs,power_mw,90.6679
wainscot_trs,setup_slack_ns,0.168921
wainscot_trs,synth_cells,73421
wainscot_trs,timed_endpoints,51735
wainscot_trs,wire_length_um,6.45048e+06
wainscot_trs_eco1,bench_line_cycles,320
wainscot_trs_eco1,bench_power_end_ns,71172
wainscot_trs_eco1,bench_power_start_ns,17412
wainscot_trs_eco1,cell_area_um2,1.51709e+06
wainscot_trs_eco1,core_area_um2,4.6221e+06
wainscot_trs_eco1,die_area_um2,4.81636e+06
wainscot_trs_eco1,excepted_endpoints,1272
wainscot_trs_eco1,exceptions,14
wainscot_trs_eco1,hold_slack_ns,0.025866
wainscot_trs_eco1,max_delays_ns,28
wainscot_trs_eco1,period_ns,8
wainscot_trs_eco1,power_mw,90.6683
wainscot_trs_eco1,setup_slack_ns,0.169281
wainscot_trs_eco1,synth_cells,73360
wainscot_trs_eco1,timed_endpoints,51735
wainscot_trs_eco1,wire_length_um,6.45399e+06
