# Stage figures: timing, clock arrivals, area

set report_dir $out_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary {}

# Setup and hold, slow corner, flow constraints
dict set summary wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
dict set summary tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
dict set summary hold_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
dict set summary hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/${stage}_setup_ends.rpt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 > $report_dir/${stage}_setup_worst.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/${stage}_hold_ends.rpt
report_checks -path_delay min -fields {fanout capacitance slew} -digits 3 > $report_dir/${stage}_hold_worst.rpt
report_clock_latency > $report_dir/${stage}_clock_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.rpt

# Register arrivals by clock
source $::env(FLOW_DIR)/clock_procs.tcl
foreach clock_port {core_clk ring_clk} {
  if {[$block findBTerm $clock_port] eq "NULL"} {
    continue
  }
  set arrivals {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    if {[clock_port $clock_pin] eq $clock_port} {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set summary ${clock_port}_sinks [llength $arrivals]
  dict set summary ${clock_port}_arrival_ns [format "%.3f %.3f %.3f" [lindex $arrivals 0] $mean [lindex $arrivals end]]
}

# Cells and area
set cell_area 0.0
set buffers 0
set buffer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_(buf|dly)} [$master getName]]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
dict set summary cells [llength [$block getInsts]]
dict set summary cell_area_um2 [format %.0f $cell_area]
dict set summary buffers $buffers
dict set summary buffer_area_um2 [format %.0f $buffer_area]
dict set summary utilization [format %.3f [expr {$cell_area / $row_area}]]

# Router markers, counted afresh on routed stages
if {$stage in {route finish}} {
  set drc_file $report_dir/${stage}_drc.rpt
  file delete $drc_file
  detailed_route -check_only -output_drc $drc_file
  set markers 0
  if {[file exists $drc_file]} {
    set drc [open $drc_file]
    foreach line [split [read $drc] \n] {
      if {[string match "violation type*" [string trim $line]]} {
        incr markers
      }
    }
    close $drc
  }
  dict set summary router_markers $markers
}

set summary_file [open $report_dir/${stage}_summary.txt w]
dict for {key value} $summary {
  puts $summary_file "$key $value"
}
close $summary_file
puts "$stage: $summary"
