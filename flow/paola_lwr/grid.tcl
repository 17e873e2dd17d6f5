# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, pins on TopMetal2
# As in the partition, Metal5 stays off the core grid so the rails keep
# their via stacks to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
lassign $tm1_strap width pitch offset
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset
lassign $tm2_strap width pitch offset spacing
add_pdn_stripe -grid core -layer TopMetal2 -width $width -pitch $pitch -offset $offset -spacing $spacing
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Tile and playback buffers: Metal5 across their Metal4 supply pins
define_pdn_grid -name buffers -macro -cells $buffer_master -halo $buffer_grid_halo -grid_over_boundary
lassign $sram_m5_strap width pitch offset
add_pdn_stripe -grid buffers -layer Metal5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}

# Partitions: the chip straps join their TopMetal1 pins
define_pdn_grid -name partitions -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
