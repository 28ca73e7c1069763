name,figure,value
mdet,bench_cycles,51643
mdet,bench_mtones_per_s,90.06
mdet,cell_area_um2,26064.6
mdet,core_area_um2,102508
mdet,die_area_um2,104351
mdet,excepted_endpoints,911
mdet,exceptions,19
mdet,hold_slack_ns,-0.006562
mdet,max_delays_ns,0.694
mdet,period_ns,0.694
mdet,power_mw,312.866
mdet,setup_slack_ns,0.009087
mdet,synth_cells,130416
mdet,timed_endpoints,130879
mdet,wire_length_um,1.50645e+06
