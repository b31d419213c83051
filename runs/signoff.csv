name,figure,value
fdc,bench_mpixel_per_s,560.07
fdc,cell_area_um2,584721
fdc,core_area_um2,2.56441e+06
fdc,die_area_um2,2.63633e+06
fdc,excepted_endpoints,600
fdc,exceptions,15
fdc,hold_slack_ns,0.052261
fdc,max_delays_ns,7
fdc,period_ns,7.142
fdc,power_mw,77.3572
fdc,setup_slack_ns,0.766083
fdc,synth_cells,29783
fdc,timed_endpoints,18048
fdc,wire_length_um,2.48171e+06
