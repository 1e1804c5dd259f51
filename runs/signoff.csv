name,figure,value
pimc,bench_cancellation_db,32.4
pimc,bench_latency_cycles,7
pimc,bench_residual_cycles,18
pimc,cell_area_um2,798189
pimc,core_area_um2,1.32522e+07
pimc,die_area_um2,1.33698e+07
pimc,excepted_endpoints,2912
pimc,exceptions,10
pimc,hold_slack_ns,0.054971
pimc,max_delays_ns,161.701
pimc,period_ns,7.2338
pimc,power_mw,405.394
pimc,setup_slack_ns,0.048529
pimc,synth_cells,42064
pimc,timed_endpoints,23988
pimc,wire_length_um,2.48126e+06
pimc_branch,bench_cancellation_db,32.4
pimc_branch,bench_latency_cycles,7
pimc_branch,bench_residual_cycles,18
pimc_branch,cell_area_um2,1.19872e+06
pimc_branch,core_area_um2,2.30085e+06
pimc_branch,die_area_um2,2.34821e+06
pimc_branch,excepted_endpoints,2718
pimc_branch,exceptions,6
pimc_branch,hold_slack_ns,0.041149
pimc_branch,max_delays_ns,94.4676
pimc_branch,period_ns,7.2338
pimc_branch,power_mw,85.2178
pimc_branch,setup_slack_ns,0.032156
pimc_branch,synth_cells,80960
pimc_branch,timed_endpoints,25122
pimc_branch,wire_length_um,3.56008e+06
