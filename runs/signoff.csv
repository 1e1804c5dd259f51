name,figure,value
pimc,bench_cancellation_db,32.4
pimc,bench_latency_cycles,7
pimc,bench_residual_cycles,18
pimc,cell_area_um2,831587
pimc,core_area_um2,1.19613e+07
pimc,die_area_um2,1.20737e+07
pimc,excepted_endpoints,2912
pimc,exceptions,10
pimc,hold_slack_ns,0.062993
pimc,max_delays_ns,161.701
pimc,period_ns,7.2338
pimc,power_mw,315.786
pimc,setup_slack_ns,0.064265
pimc,synth_cells,80894
pimc,timed_endpoints,23940
pimc,wire_length_um,2.56771e+06
pimc_at_limit,bench_cancellation_db,32.4
pimc_at_limit,bench_latency_cycles,7
pimc_at_limit,bench_residual_cycles,18
pimc_at_limit,cell_area_um2,818654
pimc_at_limit,core_area_um2,1.19613e+07
pimc_at_limit,die_area_um2,1.20737e+07
pimc_at_limit,excepted_endpoints,2912
pimc_at_limit,exceptions,10
pimc_at_limit,hold_slack_ns,0.059353
pimc_at_limit,max_delays_ns,161.701
pimc_at_limit,period_ns,7.2338
pimc_at_limit,power_mw,314.859
pimc_at_limit,setup_slack_ns,0.105466
pimc_at_limit,synth_cells,49377
pimc_at_limit,timed_endpoints,23940
pimc_at_limit,wire_length_um,2.53963e+06
pimc_branch,bench_cancellation_db,32.4
pimc_branch,bench_latency_cycles,7
pimc_branch,bench_residual_cycles,18
pimc_branch,cell_area_um2,1.09296e+06
pimc_branch,core_area_um2,2.06818e+06
pimc_branch,die_area_um2,2.1131e+06
pimc_branch,excepted_endpoints,2762
pimc_branch,exceptions,6
pimc_branch,hold_slack_ns,0.048824
pimc_branch,max_delays_ns,94.4676
pimc_branch,period_ns,7.2338
pimc_branch,power_mw,62.6668
pimc_branch,setup_slack_ns,0.06138
pimc_branch,synth_cells,63430
pimc_branch,timed_endpoints,25050
pimc_branch,wire_length_um,3.07421e+06
pimc_branch_at_limit,bench_cancellation_db,32.4
pimc_branch_at_limit,bench_latency_cycles,7
pimc_branch_at_limit,bench_residual_cycles,18
pimc_branch_at_limit,cell_area_um2,1.09296e+06
pimc_branch_at_limit,core_area_um2,2.06818e+06
pimc_branch_at_limit,die_area_um2,2.1131e+06
pimc_branch_at_limit,excepted_endpoints,2762
pimc_branch_at_limit,exceptions,6
pimc_branch_at_limit,hold_slack_ns,0.048824
pimc_branch_at_limit,max_delays_ns,94.4676
pimc_branch_at_limit,period_ns,7.2338
pimc_branch_at_limit,power_mw,62.6712
pimc_branch_at_limit,setup_slack_ns,0.061381
pimc_branch_at_limit,synth_cells,63268
pimc_branch_at_limit,timed_endpoints,25050
pimc_branch_at_limit,wire_length_um,3.08115e+06
