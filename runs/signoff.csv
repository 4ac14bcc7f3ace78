name,figure,value
trk_core,bench_acq_block_cycles,5128
trk_core,bench_loop_update_cycles,11
trk_core,cell_area_um2,1.26996e+06
trk_core,core_area_um2,3.37829e+06
trk_core,die_area_um2,3.40978e+06
trk_core,excepted_endpoints,600
trk_core,exceptions,31
trk_core,hold_slack_ns,0.110123
trk_core,max_delays_ns,7.2727
trk_core,period_ns,7.2727
trk_core,power_mw,62.2948
trk_core,setup_slack_ns,0.657212
trk_core,synth_cells,66612
trk_core,timed_endpoints,39890
trk_core,wire_length_um,4.79866e+06
trk_core_eco,bench_acq_block_cycles,5128
trk_core_eco,bench_loop_update_cycles,11
trk_core_eco,cell_area_um2,1.26996e+06
trk_core_eco,core_area_um2,3.37829e+06
trk_core_eco,die_area_um2,3.40978e+06
trk_core_eco,excepted_endpoints,600
trk_core_eco,exceptions,31
trk_core_eco,hold_slack_ns,0.110123
trk_core_eco,max_delays_ns,7.2727
trk_core_eco,period_ns,7.2727
trk_core_eco,power_mw,62.2985
trk_core_eco,setup_slack_ns,0.657047
trk_core_eco,synth_cells,66758
trk_core_eco,timed_endpoints,39894
trk_core_eco,wire_length_um,4.80405e+06
