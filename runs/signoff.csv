name,figure,value
runnel,bench_row_cycles,176
runnel,cell_area_um2,532026
runnel,core_area_um2,3.59515e+06
runnel,die_area_um2,6.7548e+06
runnel,excepted_endpoints,413
runnel,exceptions,20
runnel,hold_slack_ns,0.07159
runnel,max_delays_ns,23.518
runnel,multicycles,-1
runnel,period_ns,7.407
runnel,power_mw,252.584
runnel,setup_slack_ns,-0.01311
runnel,synth_cells,20935
runnel,timed_endpoints,22792
runnel,wire_length_um,2.04725e+06
vlane,bench_row_cycles,176
vlane,cell_area_um2,210013
vlane,core_area_um2,534277
vlane,die_area_um2,534277
vlane,excepted_endpoints,0
vlane,exceptions,2
vlane,hold_slack_ns,0.070569
vlane,period_ns,7.407
vlane,power_mw,37.6632
vlane,setup_slack_ns,0.308756
vlane,synth_cells,7623
vlane,timed_endpoints,8686
vlane,wire_length_um,483153
