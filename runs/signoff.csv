name,figure,value
runnel,bench_row_cycles,170
runnel,cell_area_um2,545732
runnel,core_area_um2,3.59515e+06
runnel,die_area_um2,6.7548e+06
runnel,excepted_endpoints,429
runnel,exceptions,20
runnel,hold_slack_ns,0.061332
runnel,max_delays_ns,23.518
runnel,multicycles,-1
runnel,period_ns,7.407
runnel,power_mw,227.552
runnel,setup_slack_ns,0.320748
runnel,synth_cells,21057
runnel,timed_endpoints,23260
runnel,wire_length_um,2.15259e+06
runnel_eco1,bench_row_cycles,176
runnel_eco1,cell_area_um2,531133
runnel_eco1,core_area_um2,3.59515e+06
runnel_eco1,die_area_um2,6.7548e+06
runnel_eco1,excepted_endpoints,413
runnel_eco1,exceptions,20
runnel_eco1,hold_slack_ns,0.057874
runnel_eco1,max_delays_ns,23.518
runnel_eco1,multicycles,-1
runnel_eco1,period_ns,7.407
runnel_eco1,power_mw,229.08
runnel_eco1,setup_slack_ns,0.347622
runnel_eco1,synth_cells,20194
runnel_eco1,timed_endpoints,23020
runnel_eco1,wire_length_um,2.14041e+06
vlane,bench_row_cycles,170
vlane,cell_area_um2,211191
vlane,core_area_um2,534277
vlane,die_area_um2,534277
vlane,excepted_endpoints,0
vlane,exceptions,2
vlane,hold_slack_ns,0.080176
vlane,period_ns,7.407
vlane,power_mw,37.5217
vlane,setup_slack_ns,0.308569
vlane,synth_cells,7623
vlane,timed_endpoints,8686
vlane,wire_length_um,486087
