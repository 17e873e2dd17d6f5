# One layout stage: open, run, save

set level $::env(LEVEL)
set stage $::env(STAGE)
set out_dir $::env(OUT_DIR)
source $::env(FLOW_DIR)/$level/settings.tcl

# Port names from patterns, in bus order
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary -unique $names]
}

if {$::env(PREVIOUS) eq ""} {
  foreach lef $lef_files {
    read_lef $lef
  }
} else {
  read_db $::env(PREVIOUS)
}
# Corners: the slow one up to placement, slow and fast from the clock tree
# on, so that hold is repaired where it is tightest.
if {$stage in {cts route eco finish}} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $lib_files {
    read_liberty $lib
  }
}
if {$::env(PREVIOUS) eq ""} {
  read_verilog $::env(NETLIST)
  link_design $level
}
# Port budgets count from the built tree's mean arrival
if {$stage in {route eco finish}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use

source $::env(FLOW_DIR)/$level/$stage.tcl

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
