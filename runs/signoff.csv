name,figure,value
agadir_cpm,bench_bs_cycles,24527
agadir_cpm,bench_lanes,3
agadir_cpm,bs_cycles_over_bound,-3718.33
agadir_cpm,cell_area_um2,14015
agadir_cpm,core_area_um2,33634.3
agadir_cpm,die_area_um2,35283.6
agadir_cpm,excepted_endpoints,3006
agadir_cpm,exceptions,18
agadir_cpm,hold_slack_ns,0.011523
agadir_cpm,max_delays_ns,15.0863
agadir_cpm,period_ns,1.01725
agadir_cpm,power_mw,58.7017
agadir_cpm,setup_slack_ns,0.011947
agadir_cpm,synth_cells,98278
agadir_cpm,timed_endpoints,47927
agadir_cpm,wire_length_um,544716
agadir_cpm_eco1,bench_bs_cycles,24527
agadir_cpm_eco1,bench_lanes,3
agadir_cpm_eco1,bs_cycles_over_bound,-3718.33
agadir_cpm_eco1,cell_area_um2,14329.7
agadir_cpm_eco1,core_area_um2,33634.3
agadir_cpm_eco1,die_area_um2,35283.6
agadir_cpm_eco1,excepted_endpoints,3002
agadir_cpm_eco1,exceptions,18
agadir_cpm_eco1,hold_slack_ns,0.014283
agadir_cpm_eco1,max_delays_ns,15.0863
agadir_cpm_eco1,period_ns,1.01725
agadir_cpm_eco1,power_mw,58.6043
agadir_cpm_eco1,setup_slack_ns,0.010049
agadir_cpm_eco1,synth_cells,98232
agadir_cpm_eco1,timed_endpoints,47915
agadir_cpm_eco1,wire_length_um,540545
