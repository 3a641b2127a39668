name,figure,value
pte-a0,bench_cycles,100010
pte-a0,bench_filtered_per_kcycle,1000
pte-a0,bench_probes_per_kcycle,1000
pte-a0,cell_area_um2,8691.93
pte-a0,core_area_um2,47593.8
pte-a0,die_area_um2,48540.9
pte-a0,excepted_endpoints,8
pte-a0,exceptions,6
pte-a0,hold_slack_ns,0.008568
pte-a0,max_delays_ns,10.98
pte-a0,period_ns,0.98
pte-a0,power_mw,117.589
pte-a0,setup_slack_ns,0.033915
pte-a0,synth_cells,41000
pte-a0,timed_endpoints,55502
pte-a0,wire_length_um,435045
pte-b0,bench_cycles,100010
pte-b0,bench_filtered_per_kcycle,1000
pte-b0,bench_probes_per_kcycle,1000
pte-b0,cell_area_um2,8692.07
pte-b0,core_area_um2,47593.8
pte-b0,die_area_um2,48540.9
pte-b0,excepted_endpoints,8
pte-b0,exceptions,6
pte-b0,hold_slack_ns,0.012646
pte-b0,max_delays_ns,10.943
pte-b0,period_ns,0.943
pte-b0,power_mw,120.168
pte-b0,setup_slack_ns,0.010386
pte-b0,synth_cells,41000
pte-b0,timed_endpoints,55502
pte-b0,wire_length_um,435043
pte-b1,bench_cycles,100010
pte-b1,bench_filtered_per_kcycle,1000
pte-b1,bench_probes_per_kcycle,1000
pte-b1,cell_area_um2,8692.07
pte-b1,core_area_um2,47593.8
pte-b1,die_area_um2,48540.9
pte-b1,excepted_endpoints,8
pte-b1,exceptions,6
pte-b1,hold_slack_ns,0.012649
pte-b1,max_delays_ns,10.943
pte-b1,period_ns,0.943
pte-b1,power_mw,120.168
pte-b1,setup_slack_ns,0.010354
pte-b1,synth_cells,40929
pte-b1,timed_endpoints,55502
pte-b1,wire_length_um,435458
pte-b2,bench_cycles,100010
pte-b2,bench_filtered_per_kcycle,1000
pte-b2,bench_probes_per_kcycle,1000
pte-b2,bench_r16_probes_per_kcycle,629
pte-b2,cell_area_um2,8699.07
pte-b2,core_area_um2,47593.8
pte-b2,die_area_um2,48540.9
pte-b2,excepted_endpoints,8
pte-b2,exceptions,6
pte-b2,hold_slack_ns,0.012649
pte-b2,max_delays_ns,10.943
pte-b2,period_ns,0.943
pte-b2,power_mw,120.19
pte-b2,setup_slack_ns,0.010354
pte-b2,synth_cells,41337
pte-b2,timed_endpoints,55534
pte-b2,wire_length_um,437097
pte-b3,bench_cycles,100010
pte-b3,bench_filtered_per_kcycle,1000
pte-b3,bench_plane_failure_probes_per_kcycle,1000
pte-b3,bench_probes_per_kcycle,1000
pte-b3,bench_r16_probes_per_kcycle,630
pte-b3,cell_area_um2,8475.66
pte-b3,core_area_um2,47593.8
pte-b3,die_area_um2,48540.9
pte-b3,excepted_endpoints,8
pte-b3,exceptions,5
pte-b3,hold_slack_ns,0.008212
pte-b3,max_delays_ns,10.943
pte-b3,period_ns,0.943
pte-b3,power_mw,119.734
pte-b3,setup_slack_ns,0.032228
pte-b3,synth_cells,41598
pte-b3,timed_endpoints,69109
pte-b3,wire_length_um,407844
pte-c0,bench_cycles,100010
pte-c0,bench_filtered_per_kcycle,1000
pte-c0,bench_probes_per_kcycle,1000
pte-c0,cell_area_um2,8741.58
pte-c0,core_area_um2,47593.8
pte-c0,die_area_um2,48540.9
pte-c0,excepted_endpoints,8
pte-c0,exceptions,6
pte-c0,hold_slack_ns,0.012157
pte-c0,max_delays_ns,10.869
pte-c0,period_ns,0.869
pte-c0,power_mw,125.617
pte-c0,setup_slack_ns,0.024102
pte-c0,synth_cells,41051
pte-c0,timed_endpoints,55502
pte-c0,wire_length_um,432655
pte-rect,bench_cycles,100010
pte-rect,bench_filtered_per_kcycle,1000
pte-rect,bench_probes_per_kcycle,1000
pte-rect,cell_area_um2,8828.25
pte-rect,core_area_um2,30638.4
pte-rect,die_area_um2,31408.8
pte-rect,excepted_endpoints,8
pte-rect,exceptions,6
pte-rect,hold_slack_ns,0.011052
pte-rect,max_delays_ns,10.943
pte-rect,period_ns,0.943
pte-rect,power_mw,120.078
pte-rect,setup_slack_ns,0.03561
pte-rect,synth_cells,41099
pte-rect,timed_endpoints,55502
pte-rect,wire_length_um,437584
