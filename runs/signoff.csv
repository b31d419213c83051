name,figure,value
fdc,bench_mpixel_per_s,560.07
fdc,cell_area_um2,584754
fdc,core_area_um2,2.56441e+06
fdc,die_area_um2,2.63633e+06
fdc,excepted_endpoints,600
fdc,exceptions,15
fdc,hold_slack_ns,0.066605
fdc,max_delays_ns,7
fdc,period_ns,7.142
fdc,power_mw,77.848
fdc,setup_slack_ns,0.713473
fdc,synth_cells,29783
fdc,timed_endpoints,18048
fdc,wire_length_um,2.4341e+06
fdc_160,bench_mpixel_per_s,640
fdc_160,cell_area_um2,604270
fdc_160,core_area_um2,2.56441e+06
fdc_160,die_area_um2,2.63633e+06
fdc_160,excepted_endpoints,632
fdc_160,exceptions,15
fdc_160,hold_slack_ns,0.099428
fdc_160,max_delays_ns,6
fdc_160,period_ns,6.25
fdc_160,power_mw,87.456
fdc_160,setup_slack_ns,0.330012
fdc_160,synth_cells,30090
fdc_160,timed_endpoints,18162
fdc_160,wire_length_um,2.57934e+06
fdc_160_1_3,bench_mpixel_per_s,640
fdc_160_1_3,cell_area_um2,604270
fdc_160_1_3,core_area_um2,2.56441e+06
fdc_160_1_3,die_area_um2,2.63633e+06
fdc_160_1_3,excepted_endpoints,632
fdc_160_1_3,exceptions,15
fdc_160_1_3,hold_slack_ns,0.099428
fdc_160_1_3,max_delays_ns,6
fdc_160_1_3,period_ns,6.25
fdc_160_1_3,power_mw,87.4486
fdc_160_1_3,setup_slack_ns,0.330094
fdc_160_1_3,synth_cells,30102
fdc_160_1_3,timed_endpoints,18162
fdc_160_1_3,wire_length_um,2.58143e+06
fdc_1_1,bench_mpixel_per_s,560.07
fdc_1_1,cell_area_um2,589656
fdc_1_1,core_area_um2,2.56441e+06
fdc_1_1,die_area_um2,2.63633e+06
fdc_1_1,eco_cell_share,0.0101931
fdc_1_1,excepted_endpoints,632
fdc_1_1,exceptions,15
fdc_1_1,hold_slack_ns,0.067584
fdc_1_1,max_delays_ns,7
fdc_1_1,period_ns,7.142
fdc_1_1,power_mw,78.228
fdc_1_1,setup_slack_ns,0.650639
fdc_1_1,synth_cells,29801
fdc_1_1,timed_endpoints,18144
fdc_1_1,wire_length_um,2.51976e+06
fdc_1_4,bench_mpixel_per_s,560.07
fdc_1_4,cell_area_um2,589635
fdc_1_4,core_area_um2,2.56441e+06
fdc_1_4,die_area_um2,2.63633e+06
fdc_1_4,eco_cell_share,0.000292974
fdc_1_4,excepted_endpoints,632
fdc_1_4,exceptions,15
fdc_1_4,hold_slack_ns,0.067475
fdc_1_4,max_delays_ns,7
fdc_1_4,period_ns,7.142
fdc_1_4,power_mw,78.2207
fdc_1_4,setup_slack_ns,0.645654
fdc_1_4,synth_cells,30225
fdc_1_4,timed_endpoints,18144
fdc_1_4,wire_length_um,2.52001e+06
fdc_1_5,bench_mpixel_per_s,560.07
fdc_1_5,cell_area_um2,589635
fdc_1_5,core_area_um2,2.56441e+06
fdc_1_5,die_area_um2,2.63633e+06
fdc_1_5,eco_cell_share,0
fdc_1_5,excepted_endpoints,632
fdc_1_5,exceptions,15
fdc_1_5,hold_slack_ns,0.066349
fdc_1_5,max_delays_ns,7
fdc_1_5,period_ns,7.142
fdc_1_5,power_mw,78.2264
fdc_1_5,setup_slack_ns,0.646146
fdc_1_5,synth_cells,30225
fdc_1_5,timed_endpoints,18144
fdc_1_5,wire_length_um,2.51887e+06
fdc_eco,bench_mpixel_per_s,560.07
fdc_eco,cell_area_um2,584721
fdc_eco,core_area_um2,2.56441e+06
fdc_eco,die_area_um2,2.63633e+06
fdc_eco,eco_cell_share,0.001022
fdc_eco,excepted_endpoints,600
fdc_eco,exceptions,15
fdc_eco,hold_slack_ns,0.066656
fdc_eco,max_delays_ns,7
fdc_eco,period_ns,7.142
fdc_eco,power_mw,77.9844
fdc_eco,setup_slack_ns,0.710854
fdc_eco,synth_cells,29783
fdc_eco,timed_endpoints,18048
fdc_eco,wire_length_um,2.45711e+06
fdc_eco_1_1,bench_mpixel_per_s,560.07
fdc_eco_1_1,cell_area_um2,589593
fdc_eco_1_1,core_area_um2,2.56441e+06
fdc_eco_1_1,die_area_um2,2.63633e+06
fdc_eco_1_1,eco_cell_share,0.0100863
fdc_eco_1_1,excepted_endpoints,632
fdc_eco_1_1,exceptions,15
fdc_eco_1_1,hold_slack_ns,0.067473
fdc_eco_1_1,max_delays_ns,7
fdc_eco_1_1,period_ns,7.142
fdc_eco_1_1,power_mw,78.3697
fdc_eco_1_1,setup_slack_ns,0.618224
fdc_eco_1_1,synth_cells,29801
fdc_eco_1_1,timed_endpoints,18144
fdc_eco_1_1,wire_length_um,2.54398e+06
fdc_eco_1_4,bench_mpixel_per_s,560.07
fdc_eco_1_4,cell_area_um2,589571
fdc_eco_1_4,core_area_um2,2.56441e+06
fdc_eco_1_4,die_area_um2,2.63633e+06
fdc_eco_1_4,eco_cell_share,0.000293029
fdc_eco_1_4,excepted_endpoints,632
fdc_eco_1_4,exceptions,15
fdc_eco_1_4,hold_slack_ns,0.067476
fdc_eco_1_4,max_delays_ns,7
fdc_eco_1_4,period_ns,7.142
fdc_eco_1_4,power_mw,78.3624
fdc_eco_1_4,setup_slack_ns,0.612061
fdc_eco_1_4,synth_cells,30225
fdc_eco_1_4,timed_endpoints,18144
fdc_eco_1_4,wire_length_um,2.54424e+06
fdc_eco_1_5,bench_mpixel_per_s,560.07
fdc_eco_1_5,cell_area_um2,589571
fdc_eco_1_5,core_area_um2,2.56441e+06
fdc_eco_1_5,die_area_um2,2.63633e+06
fdc_eco_1_5,eco_cell_share,0
fdc_eco_1_5,excepted_endpoints,632
fdc_eco_1_5,exceptions,15
fdc_eco_1_5,hold_slack_ns,0.067385
fdc_eco_1_5,max_delays_ns,7
fdc_eco_1_5,period_ns,7.142
fdc_eco_1_5,power_mw,78.3681
fdc_eco_1_5,setup_slack_ns,0.612507
fdc_eco_1_5,synth_cells,30225
fdc_eco_1_5,timed_endpoints,18144
fdc_eco_1_5,wire_length_um,2.5431e+06
