name,figure,value
luque_ars,bench_abort_cycles,6
luque_ars,bench_event_rate,1.044
luque_ars,bench_sweep_cycles,512
luque_ars,cell_area_um2,22792
luque_ars,core_area_um2,56981.4
luque_ars,die_area_um2,58038.5
luque_ars,excepted_endpoints,128
luque_ars,exceptions,12
luque_ars,hold_slack_ns,0.003752
luque_ars,max_delays_ns,12.876
luque_ars,period_ns,1.176
luque_ars,power_mw,62.7176
luque_ars,setup_slack_ns,0.039575
luque_ars,synth_cells,125171
luque_ars,timed_endpoints,144369
luque_ars,wire_length_um,1.30451e+06
luque_ars_eco,bench_abort_cycles,6
luque_ars_eco,bench_event_rate,1.158
luque_ars_eco,bench_sweep_cycles,512
luque_ars_eco,cell_area_um2,22684.2
luque_ars_eco,core_area_um2,56981.4
luque_ars_eco,die_area_um2,58038.5
luque_ars_eco,excepted_endpoints,128
luque_ars_eco,exceptions,11
luque_ars_eco,hold_slack_ns,0.000527
luque_ars_eco,max_delays_ns,12.876
luque_ars_eco,period_ns,1.176
luque_ars_eco,power_mw,62.8508
luque_ars_eco,setup_slack_ns,0.063031
luque_ars_eco,synth_cells,126233
luque_ars_eco,timed_endpoints,144249
luque_ars_eco,wire_length_um,1.28436e+06
