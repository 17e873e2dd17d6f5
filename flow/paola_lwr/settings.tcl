# paola_lwr layout settings

# Views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set partition_views $::env(PARTITION_VIEWS)
set partition_gds [file dirname $partition_views]/final/render_part.gds
set lef_files [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $partition_views/render_part.lef]
set lib_files [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $partition_views/render_part_slow.lib]
set corner_libs [dict create]
foreach {corner stdcell sram} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ  typ_1p20V_25C   typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  dict set corner_libs $corner [list \
    $platform/lib/sg13g2_stdcell_$stdcell.lib \
    $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram.lib \
    $partition_views/render_part_$corner.lib]
}
set rc_script $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan
# 6710 sites by 568 rows of core inside a 3230.4 x 2153.6 um die (6.957 mm2,
# 1.5 to 1).
set site CoreSite
set row_height 3.78
set die_area  {0 0 3230.40 2153.60}
set core_area [list 4.80 $row_height 3225.60 \
  [expr {$row_height * (1 + int(([lindex $die_area 3] - $row_height) / $row_height))}]]
set signal_layers Metal2-TopMetal1
set layer_adjustment {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Partitions
# Four columns in R0 with 24.96 um channels, centred on the die, from row 93.
# That leaves the south band 225 um between the playback row and the
# partitions, for the four drain buses and the sums, and the north band the
# rest of the height below the tile row (126 um).
set partition_master render_part
set partition_x {7.20 817.44 1627.68 2437.92}
set partition_y [expr {93 * $row_height}]
set north_band_least 120.0
set partition_halo 10.0

# Buffers
# Tile buffers (R0, pins south) and playback buffers (MX, pins north) stand
# in rows of four with 10 um side gaps and a 60 um gap at the middle, where
# the scene and DAC pins come through.
set buffer_master RM_IHPSG13_1P_256x64_c2_bm_bist
# Both rows keep 7.56 um from the die's edge.
set buffer_x {6.24 800.72 1645.20 2439.68}
set macro_row_margin 7.56
set buffer_halo 10.0
# Rows end 30 um from a macro's side, which empties the channels and gaps.
set row_cut_x 30.0

# Pins
set pin_layers_vertical {Metal2 Metal4}
set pin_layer_horizontal Metal3
set north_pins {core_rst_n scene_* scan_en test_mode scan_in* scan_out*}
set south_pins {trig_* dac_*}
set west_pins {ring_*}
set north_span {1545 1685}
set south_span {1565 1665}
# Ring pins over the north band, counted from the partitions' north edge
set west_span_offset {7.0 112.0}

# Power grid
set rail_width 0.44
set tm1_strap {4.0 60.0 20.0}
set tm2_strap {10.0 100.0 20.0 40.0}
set sram_m5_strap {2.0 14.0 8.0}
set buffer_grid_halo 2.0

# Scan
set scan_enable_port scan_en
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
# Ports 0 to 15 carry the partitions' chains. The top's own flops form three
# core chains and one ring chain, each on one clock, so no lockup is needed.
set scan_chains [dict create \
  core_clk {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]}} \
  ring_clk {{scan_in[19] scan_out[19]}}]
set scan_row_height 20.0
set sync_first_stage *stage1*

# Placement
set place_density 0.65
set read_strip_height 15.12

# Spare cells
# Each cluster holds the gates and flops of the fixes this design takes, at the
# drive strengths that synthesis and repair use here. A cluster is aimed 25 um
# inside the reach, which a spot found away from its grid point may take.
set spare_prefix spare_
set spare_mix {
  sg13g2_inv_1 2 sg13g2_inv_4 1 sg13g2_buf_2 1 sg13g2_buf_8 1
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1
  sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_dfrbpq_1 2
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_reach 250.0
set spare_reach_allowance 25.0
# Clusters stay out of the read-data strips
set spare_regions avoid
set spare_clear_west_of_macros 0

# Clock tree
# SRAM clock pins join the tree 0.40 ns ahead of the register mean, through
# a buffer of their own.
set cts_cluster_size 8
set cts_max_skew 0.3
# No buf_1 or buf_2 in the tree. The builder put 76 of them in it, and with
# the routed wires and an SRAM clock buffer added, a buf_1 on a branch took
# 0.37 ns and left the registers below it up to 0.29 ns after the mean.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Buffer for the loads that a clock port has over the fanout limit
set port_fanout_buffer sg13g2_buf_8
set early_clock_masters [list $buffer_master]
set early_clock_pins {A_CLK}
set sram_clock_lead 0.40
set sram_clock_buffer sg13g2_buf_8
# Slower masters, tried in turn while an SRAM clock arrives too early
set sram_clock_slower {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set sram_clock_tolerance 0.05
# On the routed layout a tap moves only for a miss over 0.10 ns: a move rests on
# a wire estimate, and smaller misses came out worse once routed.
set sram_clock_eco_tolerance 0.10
# Port buffers are dont_touch from the clock tree on (flow/cts.tcl). The
# partition's survived its repairs, and its signed-off layout is kept.
set keep_port_buffers 1
# Rounds of the routed ECO stage. A chain change resets the SRAM taps, which
# then take a round or two more to settle.
set eco_round_limit 8
set reset_delay_ports {core_rst_n}
set reset_delay_cell sg13g2_dlygate4sd3_1
# A clock gate whose registers' mean lies more than this (ns) from the
# target gets a delay cell ahead of it on the routed layout
set gate_delay_tolerance 0.15
set gate_delay_masters {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set sram_clock_buffer_delay 0.15
set sram_clock_wire_cost 0.0005
# Drivers that may take an SRAM clock buffer on a leaf net alone
set sram_tap_weak_drivers {sg13g2_buf_1 sg13g2_buf_2}
# The top's SRAMs stand at the far ends of the bands, where every tree net
# arrives late: their buffers may also take a band's root or head. A chain
# stage (buf_4) is no tap, because at 6.0 ns the long wire of one tap on a
# stage put the whole south band 0.65 ns late, and the chain and tap plans
# then undid each other round after round.
set sram_tap_chain_nets 0
set sram_tap_root_nets 1
# The top SRAM clock buffers of a band are fed from its head through one
# repeater beside the head. Taps on the roots still loaded the bands with
# wires of up to 1,400 um, and with an aim of 0.50 ns the chain and tap plans
# undid each other again. One repeater for each SRAM took the north head to
# ten loads.
set sram_clock_head_feed 1
set sram_clock_repeater sg13g2_buf_16
# On the routed layout an SRAM clock buffer may move to a tap this far away
# (um). The outer playback buffers stand about 1,400 um from the south band's
# chain, below the middle channel.
set sram_clock_reach 1500.0
# Sign-off read the partition's functional hold 0.04 ns better than the flow
# with a margin of 0.1 ns (0.137 ns at the fast corner), so 0.05 ns is kept.
set hold_margin 0.05
# Before routing, hold is repaired only where it fails by more than 0.05 ns.
# The estimates read early paths sooner than extraction does, and padding
# taken then stays: at the top it put delay cells on drain bits that met hold
# by 0.1 ns once routed.
set hold_margin_early -0.05

# Diode for an antenna left by the routed ECO stage
set antenna_diode sg13g2_antennanp

# Partition clock trunk in the north band, 20 um above the partitions
set partition_clock_pin core_clk
set partition_trunk_offset 20.0
set partition_trunk_buffer sg13g2_buf_16
set partition_leaf_buffer sg13g2_buf_8
set partition_chain_buffer sg13g2_buf_4
set partition_chain_step 0.13
set partition_chain_limit 16

# Final views
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set lyt_file $platform/sg13g2.lyt
set gds_files [list $platform/gds/sg13g2_stdcell.gds \
  $platform/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
  $partition_gds]
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_.*}

# Pictures
set image_resolution 6.0
set image_hidden_layers {Metal5 TopMetal1 TopMetal2}

# Checks
# The top's own cells are about a third of the plan, so only the upper limit
# of utilization binds for now.
set limits_file signoff/paola_lwr.limits.toml
set utilization_limits {0.0 0.70}
set bottom_pin_masters [list $buffer_master]
set macro_halos [dict create $buffer_master $buffer_halo $partition_master $partition_halo]
set macro_grid_layers [dict create $buffer_master Metal5 $partition_master TopMetal2]
set pin_sides [list north [concat core_clk $north_pins] south $south_pins west $west_pins]
