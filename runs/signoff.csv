name,figure,value
render_part,bench_cycles_per_shot,516
render_part,cell_area_um2,502264
render_part,core_area_um2,1.19628e+06
render_part,die_area_um2,1.20515e+06
render_part,excepted_endpoints,8
render_part,exceptions,8
render_part,hold_slack_ns,0.066322
render_part,max_delays_ns,46.666
render_part,period_ns,6.666
render_part,power_mw,38.4868
render_part,setup_slack_ns,0.566238
render_part,synth_cells,19683
render_part,timed_endpoints,17738
render_part,wire_length_um,1.68073e+06
