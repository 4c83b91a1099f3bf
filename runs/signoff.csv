name,figure,value
clogher_odm,bench_block_cycles,15197
clogher_odm,cell_area_um2,1.829e+06
clogher_odm,core_area_um2,3.80665e+06
clogher_odm,die_area_um2,3.89749e+06
clogher_odm,excepted_endpoints,276
clogher_odm,exceptions,26
clogher_odm,hold_slack_ns,0.059334
clogher_odm,max_delays_ns,63.142
clogher_odm,period_ns,7.142
clogher_odm,power_mw,133.778
clogher_odm,setup_slack_ns,0.024773
clogher_odm,synth_cells,184416
clogher_odm,timed_endpoints,42199
clogher_odm,wire_length_um,7.37871e+06
clogher_odm_a1,bench_block_cycles,15197
clogher_odm_a1,cell_area_um2,1.829e+06
clogher_odm_a1,core_area_um2,3.80665e+06
clogher_odm_a1,die_area_um2,3.89749e+06
clogher_odm_a1,excepted_endpoints,280
clogher_odm_a1,exceptions,26
clogher_odm_a1,hold_slack_ns,0.059649
clogher_odm_a1,max_delays_ns,63.142
clogher_odm_a1,period_ns,7.142
clogher_odm_a1,power_mw,133.786
clogher_odm_a1,setup_slack_ns,0.024337
clogher_odm_a1,synth_cells,184201
clogher_odm_a1,timed_endpoints,42201
clogher_odm_a1,wire_length_um,7.38939e+06
