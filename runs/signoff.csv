name,figure,value
dar_part,bench_cycles,25140
dar_part,bench_full_rate_users,64
dar_part,bench_idle_end_ns,55642
dar_part,bench_idle_start_ns,15644
dar_part,cell_area_um2,551890
dar_part,core_area_um2,2.1627e+06
dar_part,die_area_um2,2.18786e+06
dar_part,die_aspect,1.39759
dar_part,excepted_endpoints,12580
dar_part,exceptions,6
dar_part,hold_slack_ns,0.1253
dar_part,max_delays_ns,20
dar_part,period_ns,9.76562
dar_part,power_mw,21.3048
dar_part,setup_slack_ns,1.67598
dar_part,synth_cells,19221
dar_part,timed_endpoints,31122
dar_part,wire_length_um,2.05719e+06
dar_top,bench_cycles,25140
dar_top,bench_full_rate_users,64
dar_top,bench_idle_end_ns,55642
dar_top,bench_idle_start_ns,15644
dar_top,cell_area_um2,586525
dar_top,core_area_um2,2.4559e+07
dar_top,die_area_um2,3.33627e+07
dar_top,excepted_endpoints,13864
dar_top,exceptions,17
dar_top,hold_slack_ns,0.083826
dar_top,max_delays_ns,29.7656
dar_top,period_ns,9.76562
dar_top,power_mw,119.486
dar_top,setup_slack_ns,0.480386
dar_top,synth_cells,22070
dar_top,timed_endpoints,26255
dar_top,wire_length_um,6.55809e+06
