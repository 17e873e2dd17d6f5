# Accumulator banks by master
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != [llength $bank_rows]} {
  error "found [llength $banks] instances of $bank_master, expected [llength $bank_rows]"
}

# Bank 0 goes north, so the list of rows is read from the north end.
foreach name $banks row [lreverse $bank_rows] {
  lassign $row y orientation
  place_macro -macro_name $name -location [list $bank_x $y] -orientation $orientation -exact
  puts "bank $name at $bank_x $y $orientation"
}

# Rows clear of the banks, their halos and the corridor
# The corridor west of the stack keeps no rows: Metal2 and Metal4 through it
# are the only way past the banks, and rails there would bring via stacks.
cut_rows -halo_width_x [expr {$bank_x - [lindex $core_area 0]}] -halo_width_y $bank_halo
