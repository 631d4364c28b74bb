name,figure,value
lebrija_mcr,bench_copy_rate_pct,100
lebrija_mcr,bench_every_destination_accepted,120
lebrija_mcr,bench_first_copy_cycles,9
lebrija_mcr,bench_hits_to_destination_7_accepted,15
lebrija_mcr,bench_idle_end_ns,2356
lebrija_mcr,bench_idle_start_ns,1357
lebrija_mcr,bench_load_end_ns,4398.2
lebrija_mcr,bench_load_start_ns,2398.1
lebrija_mcr,bench_misses_to_destination_0_accepted,10
lebrija_mcr,bench_misses_to_destination_7_accepted,10
lebrija_mcr,bench_single_dest_copy_rate_pct,100
lebrija_mcr,cell_area_um2,16041.8
lebrija_mcr,core_area_um2,60298.2
lebrija_mcr,die_area_um2,61392.8
lebrija_mcr,excepted_endpoints,16
lebrija_mcr,exceptions,16
lebrija_mcr,hold_slack_ns,0.01048
lebrija_mcr,max_delays_ns,4.66672
lebrija_mcr,period_ns,0.666675
lebrija_mcr,power_mw,178.032
lebrija_mcr,setup_slack_ns,0.00837
lebrija_mcr,synth_cells,84913
lebrija_mcr,timed_endpoints,97978
lebrija_mcr,wire_length_um,914026
lebrija_mcr_metal,bench_copy_rate_pct,100
lebrija_mcr_metal,bench_every_destination_accepted,120
lebrija_mcr_metal,bench_first_copy_cycles,9
lebrija_mcr_metal,bench_hits_to_destination_7_accepted,15
lebrija_mcr_metal,bench_idle_end_ns,2356
lebrija_mcr_metal,bench_idle_start_ns,1357
lebrija_mcr_metal,bench_load_end_ns,4398.2
lebrija_mcr_metal,bench_load_start_ns,2398.1
lebrija_mcr_metal,bench_misses_to_destination_0_accepted,10
lebrija_mcr_metal,bench_misses_to_destination_7_accepted,10
lebrija_mcr_metal,bench_single_dest_copy_rate_pct,100
lebrija_mcr_metal,cell_area_um2,16038.2
lebrija_mcr_metal,core_area_um2,60298.2
lebrija_mcr_metal,die_area_um2,61392.8
lebrija_mcr_metal,excepted_endpoints,16
lebrija_mcr_metal,exceptions,16
lebrija_mcr_metal,hold_slack_ns,0.007949
lebrija_mcr_metal,max_delays_ns,4.66672
lebrija_mcr_metal,period_ns,0.666675
lebrija_mcr_metal,power_mw,177.939
lebrija_mcr_metal,setup_slack_ns,0.003009
lebrija_mcr_metal,synth_cells,84965
lebrija_mcr_metal,timed_endpoints,97873
lebrija_mcr_metal,wire_length_um,900568
