name,figure,value
spa,bench_idle_from_ns,2998
spa,bench_idle_to_ns,25558
spa,bench_load_from_ns,2682
spa,bench_load_to_ns,181553
spa,bench_pair_cycles,1090
spa,cell_area_um2,748112
spa,cells_added_after_synthesis,6836
spa,core_area_um2,3.15309e+06
spa,die_area_um2,3.23087e+06
spa,excepted_endpoints,1988
spa,exceptions,8
spa,hold_slack_ns,0.04578
spa,max_delays_ns,27.52
spa,period_ns,7.52
spa,power_mw,50.3945
spa,setup_slack_ns,0.90684
spa,synth_cells,38662
spa,timed_endpoints,29774
spa,wire_length_um,3.97401e+06
spa4,bench_idle_from_ns,2998
spa4,bench_idle_to_ns,25558
spa4,bench_load_from_ns,2682
spa4,bench_load_to_ns,104751
spa4,bench_pair_cycles,663
spa4,cell_area_um2,848911
spa4,core_area_um2,3.27604e+06
spa4,die_area_um2,3.35531e+06
spa4,excepted_endpoints,1988
spa4,exceptions,8
spa4,hold_slack_ns,0.062657
spa4,max_delays_ns,27.52
spa4,period_ns,7.52
spa4,power_mw,62.1246
spa4,setup_slack_ns,0.239814
spa4,synth_cells,43405
spa4,timed_endpoints,30982
spa4,wire_length_um,4.30654e+06
spa4_2_2,bench_idle_from_ns,2998
spa4_2_2,bench_idle_to_ns,25558
spa4_2_2,bench_load_from_ns,2682
spa4_2_2,bench_load_to_ns,104751
spa4_2_2,bench_pair_cycles,663
spa4_2_2,cell_area_um2,850950
spa4_2_2,core_area_um2,3.27604e+06
spa4_2_2,die_area_um2,3.35531e+06
spa4_2_2,excepted_endpoints,1974
spa4_2_2,exceptions,8
spa4_2_2,hold_slack_ns,0.061287
spa4_2_2,max_delays_ns,27.52
spa4_2_2,period_ns,7.52
spa4_2_2,power_mw,60.9248
spa4_2_2,setup_slack_ns,0.223685
spa4_2_2,synth_cells,43191
spa4_2_2,timed_endpoints,30940
spa4_2_2,wire_length_um,4.39979e+06
