name,figure,value
lanarkite_ra,bench_cycles_per_block,270
lanarkite_ra,cell_area_um2,1.66588e+06
lanarkite_ra,core_area_um2,4.10352e+06
lanarkite_ra,die_area_um2,4.194e+06
lanarkite_ra,excepted_endpoints,354
lanarkite_ra,exceptions,13
lanarkite_ra,hold_slack_ns,0.050457
lanarkite_ra,max_delays_ns,8
lanarkite_ra,period_ns,8.47
lanarkite_ra,power_mw,113.821
lanarkite_ra,setup_slack_ns,0.181108
lanarkite_ra,synth_cells,71200
lanarkite_ra,timed_endpoints,62374
lanarkite_ra,wire_length_um,5.55203e+06
lanarkite_ra_b,bench_cycles_per_block,270
lanarkite_ra_b,cell_area_um2,1.6824e+06
lanarkite_ra_b,core_area_um2,4.10352e+06
lanarkite_ra_b,die_area_um2,4.194e+06
lanarkite_ra_b,excepted_endpoints,354
lanarkite_ra_b,exceptions,13
lanarkite_ra_b,hold_slack_ns,0.03
lanarkite_ra_b,max_delays_ns,8
lanarkite_ra_b,period_ns,8.47
lanarkite_ra_b,power_mw,113.994
lanarkite_ra_b,setup_slack_ns,0.256771
lanarkite_ra_b,synth_cells,71200
lanarkite_ra_b,timed_endpoints,62374
lanarkite_ra_b,wire_length_um,5.55785e+06
lanarkite_ra_c,bench_cycles_per_block,270
lanarkite_ra_c,cell_area_um2,1.69449e+06
lanarkite_ra_c,core_area_um2,4.10352e+06
lanarkite_ra_c,die_area_um2,4.194e+06
lanarkite_ra_c,excepted_endpoints,356
lanarkite_ra_c,exceptions,13
lanarkite_ra_c,hold_slack_ns,0.029242
lanarkite_ra_c,max_delays_ns,8
lanarkite_ra_c,period_ns,8.47
lanarkite_ra_c,power_mw,120.537
lanarkite_ra_c,setup_slack_ns,0.165686
lanarkite_ra_c,synth_cells,71784
lanarkite_ra_c,timed_endpoints,62510
lanarkite_ra_c,wire_length_um,5.72679e+06
