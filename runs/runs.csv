level,run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization,skew_ns,sram_offset_worst_ns,notes
render_part,trial_free,f6e1c9d,place,-0.039,-0.229,-0.546,711,,1294204,0.523,,,own synthesis of the RTL; 785.28 x 1648.08 outline; no bands; corridor with rows; overflow from the congestion report
render_part,trial_bands_issue_in_band,f6e1c9d,place,-5.660,-241.221,-0.594,10267,,1294204,0.554,,,own synthesis; issue stage in the bands; kernel to issue compare round the corridor; overflow from the congestion report
render_part,free_66,f6e1c9d,place,-1.118,-11.589,-0.668,4985,,1205154,0.628,,,785.28 x 1534.68; corridor without rows; no bands; 2805 edges over adjusted capacity
render_part,place_1,f6e1c9d,place,-0.197,-1.774,-0.670,1643,,1205154,0.658,,,bands and trunks; 1034 edges over adjusted capacity with free tracks; corridor nets 265/211/214/157
paola_lwr,free,f6e1c9d,place,-0.408,-6.427,-0.681,1154,,6581682,0.337,,,3230.40 x 2037.42; playback read registers 800 um from DOUT; overflow from the congestion report
paola_lwr,place_1,f6e1c9d,place,-1.261,-1.266,-0.662,4938,,6581682,0.336,,,read strips; one endpoint: register file read of partition cfg_rdata; 3171 edges over adjusted capacity with free tracks
paola_lwr,answer_register,dd03af0,place,-4.864,-57.408,-0.650,1714,,6581682,0.345,,,table answers registered before the select; the register file was drawn towards the south band and its counters crossed the die
paola_lwr,place_2,8a2871b,place,-0.316,-0.896,-0.649,1983,,6581682,0.337,,,answer register taken out again; RTL of 14c6fc7; worst path a counter clear in the register file
render_part,first_routed,e493d00,finish,0.375,0.000,0.126,0,0,1205154,0.719,,,flow's figures with the aim's 1.15 share; sign-off missed port paths by 1.18 ns (SDC read before the tree); cell area 502128 um2
paola_lwr,first_routed,51977de,finish,0.088,0.000,0.115,0,0,6581682,0.445,1.430,,partition views from the routed partition; flat skew 1.43 ns; hold buffers 2.66%; cell area 287102 um2
render_part,full_pass,1456241,finish,0.249,0.000,0.051,45 edges,0,1205154,0.719,,,SIGNOFF PASS; flat setup +0.573 ns and hold +0.059 ns with the top; cell area 502264 um2
paola_lwr,full_pass,1456241,finish,0.246,0.000,0.051,0,0,6581682,0.438,0.868,-0.137,partition clock trunk and 3-stage chain; skew 0.868 ns; hold buffers 1.65%; cell area 282357 um2
render_part,outline_freeze,a77790e,finish,0.326,0.000,0.073,0,0,1217027,0.703,,,785.28 x 1549.80 outline at freeze; corridor 0 gcell edges over free tracks; ECO changed nothing; cell area 499481 um2
paola_lwr,outline_freeze,a77790e,finish,0.188,0.000,0.052,0,0,6956989,0.274,0.650,-0.091,3230.40 x 2153.60 outline at freeze; band chains and SRAM clocks set in the ECO; skew 0.650 ns; hold buffers 1.84%; cell area 266927 um2
paola_lwr,spares_first,92e4f05+changes,finish,0.555,0.000,0.037,,,6956989,0.2600,0.755,0.010,spare clusters at reach 250 on the release 1.0 flow; partition front end tree 0.27 ns earlier than its corridor-fed bands; from make measure
paola_lwr,spares_front_chain,92e4f05+changes,finish,0.548,0.000,0.038,,,6956989,0.2720,0.723,-0.230,partition front end root and chain with a target that does not creep; top SRAM clocks late; hold buffers 2.22%; from make measure
paola_lwr,spares_tree_buffers,92e4f05+changes,finish,0.640,0.000,-0.022,,,6956989,0.2665,0.735,-0.148,top tree without buf_1 and buf_2; shift-mode removal at core_rst_n missed; hold buffers 1.94%; from make measure
paola_lwr,release_1_1,025caec,finish,0.565,0.000,0.049,,,6956989,0.2637,0.603,-0.509,spare clusters at both levels; chain taps for the top SRAM clocks; reset delay cell; ECO 8 rounds; one antenna diode; flat timing; hold buffers 1.91%; render_part utilization 0.6653
paola_lwr,release_1_2,0b45950,clip_eco,0.434,0.000,0.049,,,6956989,0.2637,0.603,-0.509,STATUS.CLIPPED in metal only on release 1.1's top (layout of bd2a966); 27 spares; 69 nets rerouted; no cell added or moved; from make measure-eco1; flat timing; hold buffers 1.91%; render_part utilization 0.6653
paola_lwr,grade_167_baseline,8d5a7ce,finish,-0.114,-7.711,-0.001,,,6956989,0.2663,1.623,-0.978,"release 1.2 RTL with the clip status, release 1.1 flow, period 6.0 ns only; from make measure in a rebuild of the commit; flat timing; hold buffers 2.55%; render_part utilization 0.6711; not passing: clock, flat timing func slow, flat timing shift slow, hold buffers"
paola_lwr,release_2_0,f6f7d09,finish,0.079,0.000,0.028,,,6956989,0.2648,0.554,-0.319,166.7 MHz grade; scene-feed ready logic; SRAM clocks on region roots and heads (partition) and on one repeater at each band head (top); ECO reroutes unwired nets; flat timing; hold buffers 1.89%; render_part utilization 0.6677
paola_lwr,release_2_1,bdd3e1e,finish,0.163,0.000,0.063,,,6956989,0.2597,0.624,-0.514,"clock gates in the partition (22 a partition); partition 29.91 mW, copy 140.05 mW on the workload; layout of bdd3e1e; flat timing; hold buffers 1.88%; render_part utilization 0.6731"
