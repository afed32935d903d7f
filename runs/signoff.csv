name,figure,value
spa,bench_idle_from_ns,2998
spa,bench_idle_to_ns,25558
spa,bench_load_from_ns,2682
spa,bench_load_to_ns,181553
spa,bench_pair_cycles,1090
spa,cell_area_um2,778405
spa,core_area_um2,3.15309e+06
spa,die_area_um2,3.23087e+06
spa,excepted_endpoints,1972
spa,exceptions,8
spa,hold_slack_ns,0.067306
spa,max_delays_ns,27.52
spa,period_ns,7.52
spa,power_mw,55.5313
spa,setup_slack_ns,0.611069
spa,synth_cells,38765
spa,timed_endpoints,29716
spa,wire_length_um,4.01817e+06
spa-eco1,bench_idle_from_ns,2998
spa-eco1,bench_idle_to_ns,25558
spa-eco1,bench_load_from_ns,2682
spa-eco1,bench_load_to_ns,181553
spa-eco1,bench_pair_cycles,1090
spa-eco1,cell_area_um2,778708
spa-eco1,core_area_um2,3.15309e+06
spa-eco1,die_area_um2,3.23087e+06
spa-eco1,excepted_endpoints,1972
spa-eco1,exceptions,8
spa-eco1,hold_slack_ns,0.067306
spa-eco1,max_delays_ns,27.52
spa-eco1,period_ns,7.52
spa-eco1,power_mw,55.5309
spa-eco1,setup_slack_ns,0.611071
spa-eco1,synth_cells,38676
spa-eco1,timed_endpoints,29716
spa-eco1,wire_length_um,4.02161e+06
