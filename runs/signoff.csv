name,figure,value
spa,bench_idle_from_ns,2998
spa,bench_idle_to_ns,25558
spa,bench_load_from_ns,2682
spa,bench_load_to_ns,181553
spa,bench_pair_cycles,1090
spa,cell_area_um2,753856
spa,cells_added_after_synthesis,7772
spa,core_area_um2,3.15309e+06
spa,die_area_um2,3.23087e+06
spa,excepted_endpoints,1972
spa,exceptions,8
spa,hold_slack_ns,0.089168
spa,max_delays_ns,27.52
spa,period_ns,7.52
spa,power_mw,50.9841
spa,setup_slack_ns,0.529568
spa,synth_cells,38499
spa,timed_endpoints,29728
spa,wire_length_um,3.99295e+06
