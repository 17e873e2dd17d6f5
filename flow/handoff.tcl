# Hand-off views of a routed level: layout, abstract, timing model, constraints, parasitics or flat netlist

set level $::env(LEVEL)
set view $::env(VIEW)
set out_file $::env(OUT_FILE)
source $::env(FLOW_DIR)/$level/settings.tcl
file mkdir [file dirname $out_file]

if {$view eq "flat"} {
  # Flat netlist of the top with the partitions' netlists in place
  # Both netlists are linked over the cells' LEF alone, so the partitions
  # come in as modules, and the writer puts out one flat module.
  set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  foreach lef [lsearch -all -inline -not $lef_files $partition_views/*] {
    read_lef $lef
  }
  read_lef $sram_kit/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
  foreach lib [lsearch -all -inline -not $lib_files $partition_views/*] {
    read_liberty $lib
  }
  read_liberty $sram_kit/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(NETLIST)
  link_design $level
  write_verilog $out_file
} elseif {$view eq "gds"} {
  # The top's own layout, with the partition left as an empty cell
  read_db $::env(DATABASE)
  write_gds -tech $lyt_file -cells [lsearch -all -inline -not -exact $gds_files $partition_gds] \
    -allow_empty "$gds_allow_empty|$partition_master" $out_file
} elseif {$view eq "lef"} {
  # Abstract for the chip floorplan
  # The chip joins the TopMetal2 straps, which are the supply pins, and may
  # route between them, so that layer drops the blanket obstruction.
  read_db $::env(DATABASE)
  write_abstract_lef -bloat_occupied_layers $out_file
  set lef [open $out_file]
  set text [read $lef]
  close $lef
  set obstruction [string first "\n  OBS" $text]
  set tail [string range $text $obstruction end]
  if {![regsub {\n *LAYER TopMetal2 ;\n *RECT [^\n]*\n} $tail "\n" tail]} {
    error "the abstract holds no TopMetal2 obstruction to take out"
  }
  set lef [open $out_file w]
  puts -nonewline $lef [string range $text 0 [expr {$obstruction - 1}]]$tail
  close $lef
} elseif {$view eq "spef"} {
  # Parasitics
  # The rules hold a single process corner, so one SPEF serves every corner.
  read_db $::env(DATABASE)
  set rules [open $rcx_rules]
  set models [regexp -all -line {^DensityModel } [read $rules]]
  close $rules
  if {$models != 1} {
    error "$rcx_rules holds $models process corners, and one SPEF each is needed"
  }
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out_file
} elseif {$view eq "lib"} {
  # Timing model of one corner, as the partition's views are written, but
  # with the level's SPEF read back: the extraction alone leaves the timer
  # without wires.
  read_db $::env(DATABASE)
  set corner $::env(CORNER)
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_sdc $::env(SDC)
  source $rc_script
  unset_case_analysis [get_ports $scan_enable_port]
  set_propagated_clock [all_clocks]
  set_signoff_aim -off
  read_spef $::env(SPEF)
  write_timing_model -library_name ${level}_$corner $out_file
} elseif {$view eq "sdc"} {
  # Constraints of one mode, with the port budgets resolved on the built tree
  # Both corners and the level's SPEF are loaded before the SDC, as in flat
  # timing, so that each budget's reference register is found on the routed
  # tree at both corners.
  read_db $::env(DATABASE)
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  source $rc_script
  set_signoff_aim -off
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  write_sdc $out_file
} else {
  error "unknown view $view"
}
