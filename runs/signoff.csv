name,figure,value
nlc,bench_busy_end_ns,3457
nlc,bench_busy_start_ns,1163
nlc,bench_latency_cycles,12
nlc,bench_occ_acq_spacing_ns,0.8
nlc,bench_occ_smp_launch_ns,7.349
nlc,bench_occ_smp_spacing_ns,0.666
nlc,bench_samples_per_cycle,8
nlc,cell_area_um2,11069.3
nlc,core_area_um2,32825.8
nlc,die_area_um2,33635.4
nlc,excepted_endpoints,48748
nlc,exceptions,34
nlc,hold_slack_ns,0.012726
nlc,max_delays_ns,25.2998
nlc,period_ns,0.6666
nlc,power_mw,102.366
nlc,setup_slack_ns,0.023572
nlc,synth_cells,64955
nlc,timed_endpoints,89049
nlc,wire_length_um,599551
nlc-eco1,bench_busy_end_ns,3457
nlc-eco1,bench_busy_start_ns,1163
nlc-eco1,bench_latency_cycles,12
nlc-eco1,bench_occ_acq_spacing_ns,0.8
nlc-eco1,bench_occ_smp_launch_ns,7.349
nlc-eco1,bench_occ_smp_spacing_ns,0.666
nlc-eco1,bench_samples_per_cycle,8
nlc-eco1,cell_area_um2,10862.2
nlc-eco1,core_area_um2,32825.8
nlc-eco1,die_area_um2,33635.4
nlc-eco1,excepted_endpoints,48748
nlc-eco1,exceptions,34
nlc-eco1,hold_slack_ns,0.007094
nlc-eco1,max_delays_ns,25.2998
nlc-eco1,period_ns,0.6666
nlc-eco1,power_mw,103.981
nlc-eco1,setup_slack_ns,0.026574
nlc-eco1,synth_cells,62970
nlc-eco1,timed_endpoints,89049
nlc-eco1,wire_length_um,595789
nlc-eco2,bench_busy_end_ns,3457
nlc-eco2,bench_busy_start_ns,1163
nlc-eco2,bench_latency_cycles,12
nlc-eco2,bench_occ_acq_spacing_ns,0.8
nlc-eco2,bench_occ_smp_launch_ns,7.349
nlc-eco2,bench_occ_smp_spacing_ns,0.666
nlc-eco2,bench_samples_per_cycle,8
nlc-eco2,cell_area_um2,11069.3
nlc-eco2,core_area_um2,32825.8
nlc-eco2,die_area_um2,33635.4
nlc-eco2,excepted_endpoints,48770
nlc-eco2,exceptions,34
nlc-eco2,hold_slack_ns,0.012726
nlc-eco2,max_delays_ns,25.2998
nlc-eco2,period_ns,0.6666
nlc-eco2,power_mw,102.377
nlc-eco2,setup_slack_ns,0.023572
nlc-eco2,synth_cells,64991
nlc-eco2,timed_endpoints,89112
nlc-eco2,wire_length_um,600764
nlc_b2,bench_busy_end_ns,4337
nlc_b2,bench_busy_start_ns,2043
nlc_b2,bench_latency_cycles,12
nlc_b2,bench_occ_acq_spacing_ns,0.8
nlc_b2,bench_occ_smp_launch_ns,7.349
nlc_b2,bench_occ_smp_spacing_ns,0.666
nlc_b2,bench_samples_per_cycle,8
nlc_b2,cell_area_um2,3741.77
nlc_b2,core_area_um2,53222.6
nlc_b2,die_area_um2,54252.1
nlc_b2,excepted_endpoints,18192
nlc_b2,exceptions,34
nlc_b2,hold_slack_ns,0.011537
nlc_b2,max_delays_ns,25.2998
nlc_b2,period_ns,0.6666
nlc_b2,power_mw,137.116
nlc_b2,setup_slack_ns,0.032819
nlc_b2,synth_cells,12413
nlc_b2,timed_endpoints,37068
nlc_b2,wire_length_um,435078
nlc_branch,bench_busy_end_ns,4337
nlc_branch,bench_busy_start_ns,2043
nlc_branch,bench_latency_cycles,12
nlc_branch,bench_occ_acq_spacing_ns,0.8
nlc_branch,bench_occ_smp_launch_ns,7.349
nlc_branch,bench_occ_smp_spacing_ns,0.666
nlc_branch,bench_samples_per_cycle,8
nlc_branch,cell_area_um2,8604.85
nlc_branch,core_area_um2,12682
nlc_branch,die_area_um2,13223.2
nlc_branch,excepted_endpoints,17345
nlc_branch,exceptions,9
nlc_branch,hold_slack_ns,0.012056
nlc_branch,max_delays_ns,15.3332
nlc_branch,period_ns,0.6666
nlc_branch,power_mw,27.0525
nlc_branch,setup_slack_ns,0.021007
nlc_branch,synth_cells,52671
nlc_branch,timed_endpoints,60670
nlc_branch,wire_length_um,267688
