name,figure,value
csd,bench_burst_cycles,6344
csd,bench_turnaround_cycles,3
csd,cell_area_um2,1.13686e+06
csd,core_area_um2,3.41005e+06
csd,die_area_um2,3.49292e+06
csd,excepted_endpoints,318
csd,exceptions,12
csd,hold_slack_ns,0.038814
csd,max_delays_ns,8
csd,period_ns,8.138
csd,power_mw,42.3943
csd,setup_slack_ns,0.101668
csd,synth_cells,118275
csd,timed_endpoints,30562
csd,wire_length_um,4.26268e+06
csd_eco,bench_burst_cycles,6344
csd_eco,bench_turnaround_cycles,3
csd_eco,cell_area_um2,1.13686e+06
csd_eco,core_area_um2,3.41005e+06
csd_eco,die_area_um2,3.49292e+06
csd_eco,excepted_endpoints,318
csd_eco,exceptions,12
csd_eco,hold_slack_ns,0.03893
csd_eco,max_delays_ns,8
csd_eco,period_ns,8.138
csd_eco,power_mw,42.4091
csd_eco,setup_slack_ns,0.067884
csd_eco,synth_cells,117470
csd_eco,timed_endpoints,30603
csd_eco,wire_length_um,4.29662e+06
