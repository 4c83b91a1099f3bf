name,figure,value
clogher_odm,bench_block_cycles,15197
clogher_odm,cell_area_um2,1.83928e+06
clogher_odm,core_area_um2,3.80665e+06
clogher_odm,die_area_um2,3.89749e+06
clogher_odm,excepted_endpoints,276
clogher_odm,exceptions,26
clogher_odm,hold_slack_ns,0.059506
clogher_odm,max_delays_ns,63.142
clogher_odm,period_ns,7.142
clogher_odm,power_mw,133.387
clogher_odm,setup_slack_ns,-0.281107
clogher_odm,synth_cells,181420
clogher_odm,timed_endpoints,41963
clogher_odm,wire_length_um,7.64534e+06
