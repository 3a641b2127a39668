name,figure,value
pte-a0,bench_cycles,100010
pte-a0,bench_filtered_per_kcycle,1000
pte-a0,bench_probes_per_kcycle,1000
pte-a0,cell_area_um2,8620.95
pte-a0,core_area_um2,47593.8
pte-a0,die_area_um2,48540.9
pte-a0,excepted_endpoints,8
pte-a0,exceptions,6
pte-a0,hold_slack_ns,0.010214
pte-a0,max_delays_ns,10.98
pte-a0,period_ns,0.98
pte-a0,power_mw,117.703
pte-a0,setup_slack_ns,0.040573
pte-a0,synth_cells,41000
pte-a0,timed_endpoints,55502
pte-a0,wire_length_um,432302
pte-b0,bench_cycles,100010
pte-b0,bench_filtered_per_kcycle,1000
pte-b0,bench_probes_per_kcycle,1000
pte-b0,cell_area_um2,8620.95
pte-b0,core_area_um2,47593.8
pte-b0,die_area_um2,48540.9
pte-b0,excepted_endpoints,8
pte-b0,exceptions,6
pte-b0,hold_slack_ns,0.010214
pte-b0,max_delays_ns,10.943
pte-b0,period_ns,0.943
pte-b0,power_mw,120.285
pte-b0,setup_slack_ns,0.011163
pte-b0,synth_cells,41000
pte-b0,timed_endpoints,55502
pte-b0,wire_length_um,432303
