name,figure,value
dar_part,bench_cycles,25140
dar_part,bench_full_rate_users,64
dar_part,bench_idle_end_ns,55661
dar_part,bench_idle_start_ns,15663
dar_part,cell_area_um2,549921
dar_part,core_area_um2,2.15435e+06
dar_part,die_area_um2,2.17946e+06
dar_part,excepted_endpoints,12482
dar_part,exceptions,6
dar_part,hold_slack_ns,0.12597
dar_part,max_delays_ns,20
dar_part,period_ns,9.76562
dar_part,power_mw,25.6005
dar_part,setup_slack_ns,1.36139
dar_part,synth_cells,19453
dar_part,timed_endpoints,30969
dar_part,wire_length_um,2.04505e+06
