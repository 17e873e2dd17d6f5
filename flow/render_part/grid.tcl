# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, pins on TopMetal1
# Metal5 stays out of the core grid: a strap there blocks the via stacks of
# the rails within 8 um of it and leaves them unconnected.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
lassign $tm1_strap width pitch offset
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Banks: Metal5 across their Metal4 supply pins
# The grid's halo stays inside the rows' keep-out, or the rails next to a
# bank lose their via stacks.
define_pdn_grid -name banks -macro -cells $bank_master -halo $bank_grid_halo -grid_over_boundary
lassign $sram_m5_strap width pitch offset
add_pdn_stripe -grid banks -layer Metal5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
