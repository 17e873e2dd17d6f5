# Clock at the middle of the north edge
lassign $die_area die_left die_bottom die_right die_top
place_pin -pin_name core_clk -layer [lindex $pin_layers_vertical end] \
  -location [list [expr {($die_left + $die_right) / 2.0}] $die_top] -force_to_die_boundary

# Scene and test north, trigger and DAC south, ring west
set_io_pin_constraint -region top:[join $north_span -] -pin_names [port_names $north_pins]
set_io_pin_constraint -region bottom:[join $south_span -] -pin_names [port_names $south_pins]
set partition_top 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron]))}]
  }
}
set west_span [lmap offset $west_span_offset {expr {$partition_top + $offset}}]
set_io_pin_constraint -region left:[join $west_span -] -pin_names [port_names $west_pins]

# Buses stay together and in bit order
foreach bus {scene_data scan_in scan_out trig_time dac_data dac_marker ring_in_data ring_out_data ring_node_id} {
  set_io_pin_constraint -group -order -pin_names [port_names ${bus}*]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
