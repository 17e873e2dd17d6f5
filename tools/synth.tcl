# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT THREADS SDC RTL..
lassign $argv top out threads sdc
set sources [lrange $argv 4 end]
file mkdir $out
set_thread_count $threads

# Level
# The top keeps the hardened partition as a black box, and reads the
# partition's SRAM view only because the box's body names that macro.
if {$top eq "paola_lwr"} {
  set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
  set boxes {render_part}
  set resets {core_rst_n ring_rst_n}
} else {
  set macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
  set boxes {}
  set resets {core_rst_n}
}

# Libraries, slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }

# Layout views and wire parasitics
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
flow_source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Cells
# Scan flops are swapped in by the layout flow, so synthesis maps plain ones.
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# Registers
# Keep every register of the RTL under its own name and polarity, so that the
# sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets

# RTL and constraints
if {[llength $boxes]} {
  read_rtl -top $top -blackbox $boxes $sources
} else {
  read_rtl -top $top $sources
}
read_sdc -read_dir /opt/signoff $sdc

# Synthesis
synthesize -stages $out/stages

# Reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 10 > $out/checks.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_self_check > $out/self_check.rpt
write_register_record $out/registers.tsv

# Summary for the cell count table
# Black boxes have no area, and macros are counted apart from the cells.
set cells 0
set flops [llength [get_cells -filter "ref_name =~ sg13g2_*df*" *]]
set macro_count 0
set box_count 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {$area eq ""} {
    incr box_count
  } elseif {[get_property $cell is_macro]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set summary [open $out/summary.txt w]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macros $macro_count"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "black_boxes $box_count"
puts $summary "report_slack_ns [format %.3f [worst_slack -max]]"
close $summary

# Netlist, written last so that a failed run leaves no new one
write_netlist $out/$top.v
