# Partition views for the top: abstract LEF, or a timing model of one corner

source $::env(FLOW_DIR)/render_part/settings.tcl
set view $::env(VIEW)
read_db $::env(DATABASE)

if {$view eq "lef"} {
  set lef_file $::env(OUT_DIR)/render_part.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The top routes over the partition on TopMetal1 between the supply straps,
  # so that layer keeps the strap pins and drops the blanket obstruction.
  set lef [open $lef_file]
  set text [read $lef]
  close $lef
  set obstruction [string first "\n  OBS" $text]
  set tail [string range $text $obstruction end]
  regsub {\n *LAYER TopMetal1 ;\n *RECT [^\n]*\n} $tail "\n" tail
  set text [string range $text 0 [expr {$obstruction - 1}]]$tail
  set lef [open $lef_file w]
  puts -nonewline $lef $text
  close $lef
} else {
  foreach lib [dict get $corner_libs $view] {
    read_liberty $lib
  }
  read_sdc $::env(SDC)
  source $rc_script
  # Scan enable free, so the view holds the shift arcs as well
  unset_case_analysis [get_ports $scan_enable_port]
  set_propagated_clock [all_clocks]

  # The database carries the flow's sign-off aim, whose factors on data
  # delays must stay out of the view.
  set_signoff_aim -off
  extract_parasitics -ext_model_file $rcx_rules
  write_timing_model -library_name render_part_$view $::env(OUT_DIR)/render_part_$view.lib
}
