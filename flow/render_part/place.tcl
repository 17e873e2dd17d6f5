# Routing layers, also read by the placer's congestion estimate
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Corridor beside each bank, for the count of nets through it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core_area core_left
set gap_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set box [$inst getBBox]
    lappend gap_boxes [regsub -all {[\\\[\]]} [lindex [split [$inst getName] .] 0] {}] \
      [list $core_left [expr {[$box yMin] / double($dbu)}] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# One tie cell a pin, so the banks' ties join their bands
# A separation keeps later repairs from merging them again outside the band.
foreach tie {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  repair_tie_fanout -separation 0.5 $tie
}

# Bank and drain logic in their bands
source $::env(FLOW_DIR)/render_part/bands.tcl

# Spare clusters, fixed before the cells are spread
source $::env(FLOW_DIR)/spares.tcl

# Global placement
# The scan enable and the reset get their trees after it, band by band.
foreach port $band_trunk_ports {
  set_dont_touch [get_nets -of_objects [get_ports $port]]
}
global_placement -timing_driven -density $place_density
source $::env(FLOW_DIR)/render_part/trunks.tcl
global_connect

# Electrical repair and legal sites
estimate_parasitics -placement
repair_design
foreach port $band_trunk_ports {
  unset_dont_touch [get_nets -of_objects [get_ports $port]]
}
puts "bands: [fill_bands] new cells"
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/place_report.tcl
