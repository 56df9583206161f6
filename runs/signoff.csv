name,figure,value
evb,bench_bucket_decision_cycles,5
evb,bench_cycles,6750
evb,bench_release_read_cycles,4
evb,bench_sustained_reads_per_kcycle,1000
evb,bench_sustained_writes_per_kcycle,1000
evb,cell_area_um2,1.84656e+06
evb,core_area_um2,3.55551e+06
evb,die_area_um2,3.70552e+06
evb,die_aspect,1.6
evb,excepted_endpoints,22712
evb,exceptions,12
evb,hold_slack_ns,0.005882
evb,max_delays_ns,90.45
evb,period_ns,8.5
evb,power_mw,111.546
evb,setup_slack_ns,-0.777619
evb,synth_cells,67134
evb,timed_endpoints,84844
evb,wire_length_um,8.47885e+06
