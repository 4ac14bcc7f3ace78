name,figure,value
trk_core,bench_acq_block_cycles,5128
trk_core,bench_loop_update_cycles,11
trk_core,cell_area_um2,1.1989e+06
trk_core,core_area_um2,3.37829e+06
trk_core,die_area_um2,3.40978e+06
trk_core,excepted_endpoints,624
trk_core,exceptions,35
trk_core,hold_slack_ns,0.121409
trk_core,max_delays_ns,7.2727
trk_core,period_ns,7.2727
trk_core,power_mw,61.1679
trk_core,setup_slack_ns,0.339913
trk_core,synth_cells,66810
trk_core,timed_endpoints,39940
trk_core,wire_length_um,4.65695e+06
