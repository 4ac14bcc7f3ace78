name,figure,value
trk_core,bench_acq_block_cycles,5128
trk_core,bench_loop_update_cycles,11
trk_core,cell_area_um2,1.19714e+06
trk_core,core_area_um2,3.37829e+06
trk_core,die_area_um2,3.40978e+06
trk_core,excepted_endpoints,601
trk_core,exceptions,31
trk_core,hold_slack_ns,0.115261
trk_core,max_delays_ns,7.2727
trk_core,period_ns,7.2727
trk_core,power_mw,60.1357
trk_core,setup_slack_ns,0.361748
trk_core,synth_cells,66758
trk_core,timed_endpoints,39903
trk_core,wire_length_um,4.66869e+06
