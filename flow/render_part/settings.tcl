# render_part layout settings

# Views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set lef_files [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $sram_kit/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
set lib_files [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_kit/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set rc_script $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
set corner_libs [dict create]
foreach {corner stdcell sram} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ  typ_1p20V_25C   typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  dict set corner_libs $corner [list \
    $platform/lib/sg13g2_stdcell_$stdcell.lib \
    $sram_kit/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib]
}
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan
# 1632 sites by 408 rows of core, with a small margin for the edge pins.
set site CoreSite
set row_height 3.78
set die_area  {0 0 785.28 1549.80}
set core_area [list 0.96 $row_height 784.32 [expr {[lindex $die_area 3] - $row_height}]]
set signal_layers Metal2-Metal5
set layer_adjustment {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}

# Macros
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set bank_halo 10.0
# From the south edge: drain band, bank pair B (band B between), bank pair A
# (band A between), front end. Banks sit flush with the east core edge, so
# the corridor along the west edge is 80.5 um wide. Positions are counted in
# rows from the die's south edge: the margin row, the drain band and the
# lowest halo take 32 rows, a facing pair with its band and halos 66, and a
# bank with the gap to the next pair 42.
set bank_x 81.49
set drain_band_rows 32
set bank_rows {}
set bank_row $drain_band_rows
foreach {orientation step} {MX 66 R0 42 MX 66 R0 0} {
  lappend bank_rows [list [format %.2f [expr {$bank_row * $row_height}]] $orientation]
  incr bank_row $step
}

# Pins
set pin_layer Metal4
set north_inputs {core_rst_n part_id* tile_* drain_start cfg_valid cfg_write cfg_addr* cfg_wdata* scan_en test_mode scan_in*}
set south_outputs {drain_valid drain_data* busy cfg_rvalid cfg_rdata* scan_out*}
set north_span {120 660}
set south_span {10 775}

# Power grid
set rail_width 0.44
set tm1_strap {4.0 60.0 20.0}
set sram_m5_strap {2.0 14.0 8.0}
set bank_grid_halo 2.0

# Scan
set scan_enable_port scan_en
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
# Four chains, entered on the north edge and left on the south edge
set scan_chains [dict create core_clk {
  {scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}
}]
set scan_row_height 20.0
set sync_first_stage *stage1*

# Placement
set place_density 0.70
set band_exceptions {*.u_bank.issue_* *.u_bank.u_issue_gate.* *.u_bank.read_enable* *.u_bank.read_addr*}
set drain_owners {u_drain.drain_data u_drain.drain_valid u_drain.u_drain_gate}
set band_trunk_ports {scan_en core_rst_n}
set trunk_buffer sg13g2_buf_16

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
# Clusters inside a band join its group, and stay east of the corridor's
# x-span from the drain band up to the front end, where the corridor's nets
# run and turn
set spare_regions join
set spare_clear_west_of_macros 1

# Clock tree
# SRAM clock pins join the tree 0.40 ns ahead of the register mean, through
# a buffer of their own.
set cts_cluster_size 8
# Each band gets its subtree from a root at the west end of the band, in the
# corridor's rows.
set clock_regions {band_a band_b drain_band}
set clock_region_root_x 40.0
set clock_region_buffer sg13g2_buf_16
set front_root_depth 12.0
set clock_chain_buffer sg13g2_buf_4
set clock_chain_step 0.13
set clock_chain_limit 8
set cts_max_skew 0.3
set early_clock_masters [list $bank_master]
set early_clock_pins {A_CLK B_CLK}
set sram_clock_lead 0.40
set sram_clock_buffer sg13g2_buf_8
# Slower masters, tried in turn while an SRAM clock arrives too early
set sram_clock_slower {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set sram_clock_tolerance 0.05
# On the routed layout a tap moves only for a miss over 0.10 ns: a move rests on
# a wire estimate, and smaller misses came out worse once routed.
set sram_clock_eco_tolerance 0.10
set sram_clock_buffer_delay 0.15
set sram_clock_wire_cost 0.0005
# Drivers that may take an SRAM clock buffer on a leaf net alone
set sram_tap_weak_drivers {sg13g2_buf_1 sg13g2_buf_2}
# A region's root or head may also feed an SRAM clock buffer. At 6.0 ns no
# tree net within reach came early enough for bank 3, whose clock pins lie
# 450 um from the corridor.
set sram_tap_chain_nets 0
set sram_tap_root_nets 1
# On the routed layout an SRAM clock buffer may move to a tap this far away (um)
set sram_clock_reach 600.0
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

# Partition inputs that scan shift holds with no least delay
set shift_hold_inputs [dict create core_clk {core_rst_n tile_* drain_start cfg_valid cfg_write cfg_addr* cfg_wdata*}]

# Final views
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set lyt_file $platform/sg13g2.lyt
set gds_files [list $platform/gds/sg13g2_stdcell.gds \
  $sram_kit/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds]
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_.*}

# Pictures
set image_resolution 3.0
set image_hidden_layers {Metal5 TopMetal1 TopMetal2}

# Checks
set limits_file signoff/render_part.limits.toml
set utilization_limits {0.60 0.70}
set bottom_pin_masters [list $bank_master]
set macro_halos [dict create $bank_master $bank_halo]
set macro_grid_layers [dict create $bank_master Metal5]
set pin_sides [list north [concat core_clk $north_inputs] south $south_outputs]
