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
almach_csw_1g,cell_area_um2,7323.61
almach_csw_1g,core_area_um2,41747.9
almach_csw_1g,die_area_um2,42736.5
almach_csw_1g,excepted_endpoints,296
almach_csw_1g,exceptions,14
almach_csw_1g,hold_slack_ns,0.005437
almach_csw_1g,max_delays_ns,1
almach_csw_1g,period_ns,1
almach_csw_1g,power_mw,74.8507
almach_csw_1g,setup_slack_ns,0.075823
almach_csw_1g,synth_cells,35857
almach_csw_1g,timed_endpoints,51316
almach_csw_1g,wire_length_um,464454
almach_csw_1g_c,bench_cycles,8691
almach_csw_1g_c,bench_latency_cycles,21
almach_csw_1g_c,bench_port_mcells_per_s,125
almach_csw_1g_c,bench_workload_end_ns,3040
almach_csw_1g_c,bench_workload_start_ns,480
almach_csw_1g_c,cell_area_um2,7323.61
almach_csw_1g_c,core_area_um2,41747.9
almach_csw_1g_c,die_area_um2,42736.5
almach_csw_1g_c,excepted_endpoints,300
almach_csw_1g_c,exceptions,14
almach_csw_1g_c,hold_slack_ns,0.005828
almach_csw_1g_c,max_delays_ns,1
almach_csw_1g_c,period_ns,1
almach_csw_1g_c,power_mw,74.8509
almach_csw_1g_c,setup_slack_ns,0.075825
almach_csw_1g_c,synth_cells,35772
almach_csw_1g_c,timed_endpoints,51320
almach_csw_1g_c,wire_length_um,464661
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
almach_csw_b,power_mw,60.1884
almach_csw_b,setup_slack_ns,0.141976
almach_csw_b,synth_cells,35818
almach_csw_b,timed_endpoints,51312
almach_csw_b,wire_length_um,467725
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
almach_csw_c,power_mw,60.1885
almach_csw_c,setup_slack_ns,0.141106
almach_csw_c,synth_cells,35763
almach_csw_c,timed_endpoints,51316
almach_csw_c,wire_length_um,468011
almach_csw_d,bench_cycles,7705
almach_csw_d,bench_latency_cycles,21
almach_csw_d,bench_port_mcells_per_s,100
almach_csw_d,bench_workload_end_ns,3800
almach_csw_d,bench_workload_start_ns,600
almach_csw_d,cell_area_um2,7253.8
almach_csw_d,core_area_um2,33273.9
almach_csw_d,die_area_um2,34157.1
almach_csw_d,excepted_endpoints,300
almach_csw_d,exceptions,14
almach_csw_d,hold_slack_ns,0.006818
almach_csw_d,max_delays_ns,1.25
almach_csw_d,period_ns,1.25
almach_csw_d,power_mw,60.1001
almach_csw_d,setup_slack_ns,0.149253
almach_csw_d,synth_cells,35838
almach_csw_d,timed_endpoints,51212
almach_csw_d,wire_length_um,454233
almach_csw_e,bench_cycles,7705
almach_csw_e,bench_latency_cycles,21
almach_csw_e,bench_port_mcells_per_s,100
almach_csw_e,bench_workload_end_ns,3800
almach_csw_e,bench_workload_start_ns,600
almach_csw_e,cell_area_um2,7281.62
almach_csw_e,core_area_um2,33273.9
almach_csw_e,die_area_um2,34157.1
almach_csw_e,excepted_endpoints,300
almach_csw_e,exceptions,14
almach_csw_e,hold_slack_ns,0.00682
almach_csw_e,max_delays_ns,1.25
almach_csw_e,period_ns,1.25
almach_csw_e,power_mw,47.2573
almach_csw_e,setup_slack_ns,0.169808
almach_csw_e,synth_cells,35880
almach_csw_e,timed_endpoints,51264
almach_csw_e,wire_length_um,467467
