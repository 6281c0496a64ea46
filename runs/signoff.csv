name,figure,value
almach_csw,bench_cycles,7705
almach_csw,bench_latency_cycles,21
almach_csw,bench_port_mcells_per_s,100
almach_csw,bench_workload_end_ns,3800
almach_csw,bench_workload_start_ns,600
almach_csw,cell_area_um2,7260.49
almach_csw,core_area_um2,41747.9
almach_csw,die_area_um2,42736.5
almach_csw,excepted_endpoints,292
almach_csw,exceptions,14
almach_csw,hold_slack_ns,0.007078
almach_csw,max_delays_ns,1.25
almach_csw,period_ns,1.25
almach_csw,power_mw,60.1943
almach_csw,setup_slack_ns,0.14234
almach_csw,synth_cells,35778
almach_csw,timed_endpoints,51308
almach_csw,wire_length_um,467443
almach_csw_1g,bench_cycles,8691
almach_csw_1g,bench_latency_cycles,21
almach_csw_1g,bench_port_mcells_per_s,125
almach_csw_1g,bench_workload_end_ns,3040
almach_csw_1g,bench_workload_start_ns,480
almach_csw_1g,cell_area_um2,7329.88
almach_csw_1g,core_area_um2,41747.9
almach_csw_1g,die_area_um2,42736.5
almach_csw_1g,excepted_endpoints,296
almach_csw_1g,exceptions,14
almach_csw_1g,hold_slack_ns,0.006833
almach_csw_1g,max_delays_ns,1
almach_csw_1g,period_ns,1
almach_csw_1g,power_mw,75.0744
almach_csw_1g,setup_slack_ns,0.070369
almach_csw_1g,synth_cells,35871
almach_csw_1g,timed_endpoints,51316
almach_csw_1g,wire_length_um,476576
almach_csw_1g_c,bench_cycles,8691
almach_csw_1g_c,bench_latency_cycles,21
almach_csw_1g_c,bench_port_mcells_per_s,125
almach_csw_1g_c,bench_workload_end_ns,3040
almach_csw_1g_c,bench_workload_start_ns,480
almach_csw_1g_c,cell_area_um2,7329.88
almach_csw_1g_c,core_area_um2,41747.9
almach_csw_1g_c,die_area_um2,42736.5
almach_csw_1g_c,excepted_endpoints,300
almach_csw_1g_c,exceptions,14
almach_csw_1g_c,hold_slack_ns,0.006832
almach_csw_1g_c,max_delays_ns,1
almach_csw_1g_c,period_ns,1
almach_csw_1g_c,power_mw,75.0745
almach_csw_1g_c,setup_slack_ns,0.070369
almach_csw_1g_c,synth_cells,35856
almach_csw_1g_c,timed_endpoints,51320
almach_csw_1g_c,wire_length_um,476758
almach_csw_b,bench_cycles,7705
almach_csw_b,bench_latency_cycles,21
almach_csw_b,bench_port_mcells_per_s,100
almach_csw_b,bench_workload_end_ns,3800
almach_csw_b,bench_workload_start_ns,600
almach_csw_b,cell_area_um2,7260.49
almach_csw_b,core_area_um2,41747.9
almach_csw_b,die_area_um2,42736.5
almach_csw_b,excepted_endpoints,296
almach_csw_b,exceptions,14
almach_csw_b,hold_slack_ns,0.007078
almach_csw_b,max_delays_ns,1.25
almach_csw_b,period_ns,1.25
almach_csw_b,power_mw,60.1917
almach_csw_b,setup_slack_ns,0.057433
almach_csw_b,synth_cells,35850
almach_csw_b,timed_endpoints,51312
almach_csw_b,wire_length_um,468169
almach_csw_c,bench_cycles,7705
almach_csw_c,bench_latency_cycles,21
almach_csw_c,bench_port_mcells_per_s,100
almach_csw_c,bench_workload_end_ns,3800
almach_csw_c,bench_workload_start_ns,600
almach_csw_c,cell_area_um2,7260.49
almach_csw_c,core_area_um2,41747.9
almach_csw_c,die_area_um2,42736.5
almach_csw_c,excepted_endpoints,300
almach_csw_c,exceptions,14
almach_csw_c,hold_slack_ns,0.007078
almach_csw_c,max_delays_ns,1.25
almach_csw_c,period_ns,1.25
almach_csw_c,power_mw,60.192
almach_csw_c,setup_slack_ns,0.043931
almach_csw_c,synth_cells,35865
almach_csw_c,timed_endpoints,51316
almach_csw_c,wire_length_um,468471
almach_csw_d,bench_cycles,7705
almach_csw_d,bench_latency_cycles,21
almach_csw_d,bench_port_mcells_per_s,100
almach_csw_d,bench_workload_end_ns,3800
almach_csw_d,bench_workload_start_ns,600
almach_csw_d,cell_area_um2,7233.43
almach_csw_d,core_area_um2,33273.9
almach_csw_d,die_area_um2,34157.1
almach_csw_d,excepted_endpoints,300
almach_csw_d,exceptions,14
almach_csw_d,hold_slack_ns,0.006586
almach_csw_d,max_delays_ns,1.25
almach_csw_d,period_ns,1.25
almach_csw_d,power_mw,60.0495
almach_csw_d,setup_slack_ns,0.234357
almach_csw_d,synth_cells,35752
almach_csw_d,timed_endpoints,51212
almach_csw_d,wire_length_um,460220
almach_csw_e,bench_cycles,7705
almach_csw_e,bench_latency_cycles,21
almach_csw_e,bench_port_mcells_per_s,100
almach_csw_e,bench_workload_end_ns,3800
almach_csw_e,bench_workload_start_ns,600
almach_csw_e,cell_area_um2,7246.33
almach_csw_e,core_area_um2,33273.9
almach_csw_e,die_area_um2,34157.1
almach_csw_e,excepted_endpoints,300
almach_csw_e,exceptions,14
almach_csw_e,hold_slack_ns,7.2e-05
almach_csw_e,max_delays_ns,1.25
almach_csw_e,period_ns,1.25
almach_csw_e,power_mw,47.1966
almach_csw_e,setup_slack_ns,0.196579
almach_csw_e,synth_cells,35869
almach_csw_e,timed_endpoints,51264
almach_csw_e,wire_length_um,474415
