name,figure,value
paola_lwr,bench_cycles_per_shot,516
paola_lwr,cell_area_um2,266927
paola_lwr,core_area_um2,6.03861e+06
paola_lwr,die_area_um2,6.95699e+06
paola_lwr,excepted_endpoints,208
paola_lwr,exceptions,12
paola_lwr,hold_slack_ns,0.025576
paola_lwr,max_delays_ns,96.666
paola_lwr,period_ns,6.666
paola_lwr,power_mw,172.467
paola_lwr,setup_slack_ns,0.570246
paola_lwr,synth_cells,6088
paola_lwr,timed_endpoints,11894
paola_lwr,wire_length_um,1.93524e+06
render_part,bench_cycles_per_shot,516
render_part,cell_area_um2,499481
render_part,core_area_um2,1.20813e+06
render_part,die_area_um2,1.21703e+06
render_part,excepted_endpoints,8
render_part,exceptions,8
render_part,hold_slack_ns,0.110455
render_part,max_delays_ns,46.666
render_part,period_ns,6.666
render_part,power_mw,38.5424
render_part,setup_slack_ns,0.827018
render_part,synth_cells,19683
render_part,timed_endpoints,17738
render_part,wire_length_um,1.55555e+06
