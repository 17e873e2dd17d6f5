# Clock at the middle of the north edge
lassign $die_area die_left die_bottom die_right die_top
place_pin -pin_name core_clk -layer $pin_layer \
  -location [list [expr {($die_left + $die_right) / 2.0}] $die_top] -force_to_die_boundary

# Inputs north, outputs south
set north_pins [port_names $north_inputs]
set south_pins [port_names $south_outputs]
set_io_pin_constraint -region top:[join $north_span -] -pin_names $north_pins
set_io_pin_constraint -region bottom:[join $south_span -] -pin_names $south_pins

# Buses stay together and in bit order
foreach bus {tile_data cfg_addr cfg_wdata scan_in drain_data cfg_rdata scan_out} {
  set_io_pin_constraint -group -order -pin_names [port_names ${bus}*]
}

place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks
