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
  # Without -for_timing the extraction only feeds write_spef, and the view
  # came out with no wire delay at all (latency 1.16 ns against 1.73 ns flat).
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  write_timing_model -library_name render_part_$view $::env(OUT_DIR)/render_part_$view.lib

  # Latency from the clock pin to the register mean and to the banks, which
  # the top's trunk is built against
  source $::env(FLOW_DIR)/clock_procs.tcl
  set block [ord::get_db_block]
  set bank_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      foreach pin $early_clock_pins {
        lappend bank_pins [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
      }
    }
  }
  set clock_file [open $::env(OUT_DIR)/render_part_${view}_clock.txt w]
  puts $clock_file "# written with render_part_$view.lib, from the clock pin core_clk"
  puts $clock_file [format "register_mean_ns %.4f" [register_mean $block core_clk]]
  puts $clock_file [format "bank_mean_ns %.4f" [expr {[tcl::mathop::+ {*}$bank_pins] / [llength $bank_pins]}]]
  close $clock_file
}
