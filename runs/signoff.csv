name,figure,value
iliamna_pc,bench_latency_cycles,22
iliamna_pc,bench_load_end_ns,8193.75
iliamna_pc,bench_load_start_ns,1293.75
iliamna_pc,bench_msps,33.333
iliamna_pc,bench_stall_end_ns,8861.25
iliamna_pc,bench_stall_start_ns,8501.25
iliamna_pc,cell_area_um2,1.05812e+06
iliamna_pc,core_area_um2,2.9385e+06
iliamna_pc,die_area_um2,3.01609e+06
iliamna_pc,excepted_endpoints,1714
iliamna_pc,exceptions,6
iliamna_pc,hold_slack_ns,0.038956
iliamna_pc,latency_spread,0
iliamna_pc,max_delays_ns,47.5
iliamna_pc,period_ns,7.5
iliamna_pc,power_mw,145.855
iliamna_pc,setup_slack_ns,0.115537
iliamna_pc,synth_cells,106189
iliamna_pc,timed_endpoints,33253
iliamna_pc,wire_length_um,3.18664e+06
iliamna_pc_2l,bench_latency_cycles,26
iliamna_pc_2l,bench_load_end_ns,16293.8
iliamna_pc_2l,bench_load_start_ns,2493.75
iliamna_pc_2l,bench_msps,16.667
iliamna_pc_2l,bench_stall_end_ns,17448.8
iliamna_pc_2l,bench_stall_start_ns,17088.8
iliamna_pc_2l,cell_area_um2,886732
iliamna_pc_2l,core_area_um2,1.97316e+06
iliamna_pc_2l,die_area_um2,2.03933e+06
iliamna_pc_2l,excepted_endpoints,1448
iliamna_pc_2l,exceptions,6
iliamna_pc_2l,hold_slack_ns,0.043131
iliamna_pc_2l,latency_spread,0
iliamna_pc_2l,max_delays_ns,47.5
iliamna_pc_2l,period_ns,7.5
iliamna_pc_2l,power_mw,82.3197
iliamna_pc_2l,setup_slack_ns,0.036254
iliamna_pc_2l,synth_cells,84472
iliamna_pc_2l,timed_endpoints,29463
iliamna_pc_2l,wire_length_um,2.55457e+06
