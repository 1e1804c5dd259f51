name,figure,value
pimc,bench_cancellation_db,32.4
pimc,bench_latency_cycles,7
pimc,bench_residual_cycles,18
pimc,cell_area_um2,790777
pimc,core_area_um2,1.21097e+07
pimc,die_area_um2,1.22228e+07
pimc,excepted_endpoints,2916
pimc,exceptions,10
pimc,hold_slack_ns,0.055323
pimc,max_delays_ns,161.701
pimc,period_ns,7.2338
pimc,power_mw,437.941
pimc,setup_slack_ns,0.114341
pimc,synth_cells,42064
pimc,timed_endpoints,23990
pimc,wire_length_um,2.41011e+06
pimc_branch,bench_cancellation_db,32.4
pimc_branch,bench_latency_cycles,7
pimc_branch,bench_residual_cycles,18
pimc_branch,cell_area_um2,1.19931e+06
pimc_branch,core_area_um2,2.09511e+06
pimc_branch,die_area_um2,2.14032e+06
pimc_branch,excepted_endpoints,2760
pimc_branch,exceptions,6
pimc_branch,hold_slack_ns,0.045939
pimc_branch,max_delays_ns,94.4676
pimc_branch,period_ns,7.2338
pimc_branch,power_mw,93.4466
pimc_branch,setup_slack_ns,0.034315
pimc_branch,synth_cells,74963
pimc_branch,timed_endpoints,25106
pimc_branch,wire_length_um,3.50717e+06
