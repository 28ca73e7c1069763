name,figure,value
mdet,bench_cycles,51643
mdet,bench_mtones_per_s,90.06
mdet,cell_area_um2,24901.3
mdet,core_area_um2,98633.7
mdet,die_area_um2,100442
mdet,excepted_endpoints,892
mdet,exceptions,19
mdet,hold_slack_ns,0.00529
mdet,max_delays_ns,0.694
mdet,period_ns,0.694
mdet,power_mw,305.095
mdet,setup_slack_ns,0.001656
mdet,synth_cells,131802
mdet,timed_endpoints,131337
mdet,wire_length_um,1.42489e+06
mdet_pair,bench_cycles,53026
mdet_pair,bench_mtones_per_s,180.12
mdet_pair,cell_area_um2,93.0204
mdet_pair,core_area_um2,206517
mdet_pair,die_area_um2,207489
mdet_pair,excepted_endpoints,1220
mdet_pair,exceptions,12
mdet_pair,hold_slack_ns,0.023001
mdet_pair,max_delays_ns,0.694
mdet_pair,period_ns,0.694
mdet_pair,power_mw,608.204
mdet_pair,setup_slack_ns,0.003812
mdet_pair,synth_cells,0
mdet_pair,timed_endpoints,1232
mdet_pair,wire_length_um,5801.74
