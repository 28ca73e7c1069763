name,figure,value
mdet,bench_cycles,51643
mdet,bench_mtones_per_s,90.06
mdet,cell_area_um2,26352.1
mdet,core_area_um2,102508
mdet,die_area_um2,104351
mdet,excepted_endpoints,905
mdet,exceptions,19
mdet,hold_slack_ns,0.005052
mdet,max_delays_ns,0.694
mdet,period_ns,0.694
mdet,power_mw,315.456
mdet,setup_slack_ns,0.010662
mdet,synth_cells,130416
mdet,timed_endpoints,130907
mdet,wire_length_um,1.49543e+06
mdet_pair,bench_cycles,53026
mdet_pair,bench_mtones_per_s,180.12
mdet_pair,cell_area_um2,5.36544
mdet_pair,core_area_um2,729.467
mdet_pair,die_area_um2,213052
mdet_pair,excepted_endpoints,1188
mdet_pair,exceptions,11
mdet_pair,hold_slack_ns,-0.428871
mdet_pair,max_delays_ns,0.694
mdet_pair,period_ns,0.694
mdet_pair,power_mw,500.085
mdet_pair,setup_slack_ns,-0.416234
mdet_pair,synth_cells,0
mdet_pair,timed_endpoints,1200
mdet_pair,wire_length_um,4906.22
