name,figure,value
paola_lwr,bench_cycles_per_shot,516
paola_lwr,cell_area_um2,273223
paola_lwr,core_area_um2,6.03861e+06
paola_lwr,die_area_um2,6.95699e+06
paola_lwr,excepted_endpoints,208
paola_lwr,exceptions,12
paola_lwr,hold_slack_ns,0.046876
paola_lwr,max_delays_ns,96.666
paola_lwr,period_ns,6.666
paola_lwr,power_mw,170.2
paola_lwr,setup_slack_ns,0.564505
paola_lwr,synth_cells,6088
paola_lwr,timed_endpoints,11894
paola_lwr,wire_length_um,1.93103e+06
paola_lwr-eco1,bench_cycles_per_shot,516
paola_lwr-eco1,cell_area_um2,273229
paola_lwr-eco1,core_area_um2,6.03861e+06
paola_lwr-eco1,die_area_um2,6.95699e+06
paola_lwr-eco1,excepted_endpoints,208
paola_lwr-eco1,exceptions,12
paola_lwr-eco1,hold_slack_ns,0.046804
paola_lwr-eco1,max_delays_ns,96.666
paola_lwr-eco1,period_ns,6.666
paola_lwr-eco1,power_mw,170.21
paola_lwr-eco1,setup_slack_ns,0.284188
paola_lwr-eco1,synth_cells,6154
paola_lwr-eco1,timed_endpoints,11898
paola_lwr-eco1,wire_length_um,1.94368e+06
paola_lwr_167,bench_cycles_per_shot,516
paola_lwr_167,cell_area_um2,274343
paola_lwr_167,core_area_um2,6.03861e+06
paola_lwr_167,die_area_um2,6.95699e+06
paola_lwr_167,excepted_endpoints,208
paola_lwr_167,exceptions,12
paola_lwr_167,hold_slack_ns,0.014873
paola_lwr_167,max_delays_ns,96
paola_lwr_167,period_ns,6
paola_lwr_167,power_mw,185.51
paola_lwr_167,setup_slack_ns,0.140807
paola_lwr_167,synth_cells,6478
paola_lwr_167,timed_endpoints,11900
paola_lwr_167,wire_length_um,1.85457e+06
paola_lwr_167_lp,bench_cycles_per_shot,516
paola_lwr_167_lp,cell_area_um2,269056
paola_lwr_167_lp,core_area_um2,6.03861e+06
paola_lwr_167_lp,die_area_um2,6.95699e+06
paola_lwr_167_lp,excepted_endpoints,208
paola_lwr_167_lp,exceptions,12
paola_lwr_167_lp,hold_slack_ns,0.062167
paola_lwr_167_lp,max_delays_ns,96
paola_lwr_167_lp,period_ns,6
paola_lwr_167_lp,power_mw,140.051
paola_lwr_167_lp,setup_slack_ns,0.171386
paola_lwr_167_lp,synth_cells,6478
paola_lwr_167_lp,timed_endpoints,11900
paola_lwr_167_lp,wire_length_um,1.88307e+06
render_part,bench_cycles_per_shot,516
render_part,cell_area_um2,505978
render_part,core_area_um2,1.20813e+06
render_part,die_area_um2,1.21703e+06
render_part,excepted_endpoints,8
render_part,exceptions,8
render_part,hold_slack_ns,0.109851
render_part,max_delays_ns,46.666
render_part,period_ns,6.666
render_part,power_mw,37.9281
render_part,setup_slack_ns,0.807181
render_part,synth_cells,19683
render_part,timed_endpoints,17738
render_part,wire_length_um,1.55113e+06
render_part_167,bench_cycles_per_shot,516
render_part_167,cell_area_um2,507794
render_part_167,core_area_um2,1.20813e+06
render_part_167,die_area_um2,1.21703e+06
render_part_167,excepted_endpoints,8
render_part_167,exceptions,8
render_part_167,hold_slack_ns,0.080414
render_part_167,max_delays_ns,46
render_part_167,period_ns,6
render_part_167,power_mw,41.2771
render_part_167,setup_slack_ns,0.182637
render_part_167,synth_cells,19617
render_part_167,timed_endpoints,17730
render_part_167,wire_length_um,1.55293e+06
render_part_167_lp,bench_cycles_per_shot,516
render_part_167_lp,cell_area_um2,511928
render_part_167_lp,core_area_um2,1.20813e+06
render_part_167_lp,die_area_um2,1.21703e+06
render_part_167_lp,excepted_endpoints,8
render_part_167_lp,exceptions,8
render_part_167_lp,hold_slack_ns,0.039381
render_part_167_lp,max_delays_ns,46
render_part_167_lp,period_ns,6
render_part_167_lp,power_mw,29.9088
render_part_167_lp,setup_slack_ns,0.228073
render_part_167_lp,synth_cells,19670
render_part_167_lp,timed_endpoints,17806
render_part_167_lp,wire_length_um,1.60284e+06
