# Placed figures: timing, area, utilization, congestion

set report_dir $out_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary {}

# Slow-corner timing with the SDC's derates and uncertainty
estimate_parasitics -placement
dict set summary wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
dict set summary tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
dict set summary hold_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/place_setup_ends.rpt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 > $report_dir/place_setup_worst.rpt
report_checks -path_delay min -digits 3 > $report_dir/place_hold_worst.rpt

# Worst paths with their depth in cells
set paths_file [open $report_dir/place_paths.txt w]
puts $paths_file [format "%-8s %-5s %-60s %s" slack_ns depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set depth [expr {[llength [lsort -unique $cells]] - 1}]
  puts $paths_file [format "%-8.3f %-5d %-60s %s" [get_property $path_end slack] $depth \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $paths_file

# Area and utilization over the rows, which leave out macros and halos
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
dict set summary die_um [format "%.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
dict set summary die_area_um2 [format %.0f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
dict set summary core_area_um2 [format %.0f [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
dict set summary macro_area_um2 [format %.0f $macro_area]
dict set summary row_area_um2 [format %.0f $row_area]
dict set summary cell_area_um2 [format %.0f $cell_area]
dict set summary utilization [format %.3f [expr {$cell_area / $row_area}]]
dict set summary cells [llength [$block getInsts]]

# Trial global route for congestion
# Overflow is use over the capacity that the layer adjustments leave, summed
# over the congested gcell edges of the router's report. The router's own
# account of the route is kept in place_route.txt.
file delete $report_dir/place_congestion.rpt
with_output_to_variable route_log {
  global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt
}
puts $route_log
set route_file [open $report_dir/place_route.txt w]
puts $route_file $route_log
close $route_file
set overflow 0
set congested_edges 0
if {[file exists $report_dir/place_congestion.rpt]} {
  set congestion [open $report_dir/place_congestion.rpt]
  foreach line [split [read $congestion] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr overflow [expr {$usage - $capacity}]
      incr congested_edges
    }
  }
  close $congestion
}
dict set summary congested_edges $congested_edges
dict set summary overflow $overflow

# Nets through each macro gap, counted from their route guides
set gap_file [open $report_dir/place_gaps.txt w]
puts $gap_file [format "%-12s %-36s %s" gap box_um nets]
foreach {gap box} $gap_boxes {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set guide_box [$guide getBox]
      if {[$guide_box xMin] < $x1 && [$guide_box xMax] > $x0 && [$guide_box yMin] < $y1 && [$guide_box yMax] > $y0} {
        incr nets
        break
      }
    }
  }
  puts $gap_file [format "%-12s %-36s %d" $gap $box $nets]
}
close $gap_file

set summary_file [open $report_dir/place_summary.txt w]
dict for {key value} $summary {
  puts $summary_file "$key $value"
}
close $summary_file
puts "placed: $summary"
