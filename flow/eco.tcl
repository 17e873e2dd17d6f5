# Routed ECO: repair what routing left, then place and route only the change
#
# ECO_HOLD_MARGIN (ns) replaces the level's hold_margin for this stage, for
# instance 0.15 to see the repair act on hold misses, and ECO_ROUNDS (default
# 6) bounds the rounds. A level's eco.tcl may define eco_clock_failures and
# eco_clock_repair, which join the failures and the repair of each round.
# Capacitance limits that no cell can meet are counted apart and start no
# repair (eco_unmeetable_caps).

source $::env(FLOW_DIR)/clocked.tcl
set block [ord::get_db_block]
set report_dir $out_dir/reports
file mkdir $report_dir
set_extraction_rules_file $rcx_rules
set spef_file $out_dir/eco.spef

if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
} else {
  set eco_hold_margin $hold_margin
}
if {[info exists ::env(ECO_ROUNDS)] && $::env(ECO_ROUNDS) ne ""} {
  set eco_rounds $::env(ECO_ROUNDS)
} elseif {[info exists eco_round_limit]} {
  set eco_rounds $eco_round_limit
} else {
  set eco_rounds 6
}
puts "eco: hold margin $eco_hold_margin ns, at most $eco_rounds rounds"

# Fillers: none are expected before finish
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fillers
  }
}
if {$fillers > 0} {
  error "eco: the routed database holds $fillers fill cells; remove_fillers first"
}

# Extraction of the routed wires, read for each corner
proc eco_extract {} {
  global rcx_rules spef_file
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef_file
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
}

# Capacitance limits that no cell can meet: below the least input pin
# capacitance of the cell library, one load alone breaks them. The platform's
# copy of the top's SRAM view gives A_DOUT a max_capacitance of "6.4e-14" in
# pF units (the kit's own view has 0.064), so at the top 480 SRAM outputs
# break a limit of about 0 that repair_design can't mend. They are
# counted apart and start no repair.
set eco_least_input_cap ""
foreach lib_pin [get_lib_pins -quiet sg13g2_stdcell*/sg13g2_*/*] {
  if {[get_property $lib_pin direction] eq "input"} {
    set cap [get_property $lib_pin capacitance]
    if {$eco_least_input_cap eq "" || $cap < $eco_least_input_cap} {
      set eco_least_input_cap $cap
    }
  }
}

proc eco_unmeetable_caps {} {
  global eco_least_input_cap
  set count 0
  with_output_to_variable text {report_check_types -max_capacitance -violators -digits 6}
  foreach line [split $text \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields end] eq "(VIOLATED)" && [llength $fields] >= 5
        && [string is double -strict [lindex $fields end-3]]
        && [lindex $fields end-3] < $eco_least_input_cap} {
      incr count
    }
  }
  return $count
}

# Worst setup and hold slack at each corner (ns) and the limit violators
proc eco_figures {} {
  set figures {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    dict set figures wns_${corner}_ns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set figures hold_${corner}_ns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures cap_violations [sta::max_capacitance_violation_count]
  dict set figures cap_unmeetable [eco_unmeetable_caps]
  dict set figures fanout_violations [sta::max_fanout_violation_count]
  return $figures
}

# What fails: setup below 0, hold below the margin, any limit that a cell
# can meet
proc eco_failures {figures margin} {
  set failures {}
  dict for {key value} $figures {
    if {$key eq "cap_violations"} {
      set value [expr {$value - [dict get $figures cap_unmeetable]}]
    }
    if {[string match wns_* $key] && $value < 0.0} {
      lappend failures "$key [format %.3f $value]"
    } elseif {[string match hold_* $key] && $value < $margin} {
      lappend failures "$key [format %.3f $value] under $margin"
    } elseif {[string match *_violations $key] && $value > 0} {
      lappend failures "$key $value"
    }
  }
  return $failures
}

proc eco_reports {tag} {
  global report_dir
  report_checks -path_delay max -group_path_count 20 -format end > $report_dir/eco_${tag}_setup_ends.rpt
  report_checks -path_delay min -group_path_count 20 -format end > $report_dir/eco_${tag}_hold_ends.rpt
  report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 > $report_dir/eco_${tag}_setup_worst.rpt
  report_checks -path_delay min -fields {fanout capacitance slew} -digits 3 > $report_dir/eco_${tag}_hold_worst.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_${tag}_limits.rpt
}

# Router markers, counted afresh as stage_report.tcl does
proc eco_markers {} {
  global report_dir
  set drc_file $report_dir/eco_drc.rpt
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
  return $markers
}

# Connections of a net: its instance pins and ports
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_write_summary {lines} {
  global report_dir
  set summary_file [open $report_dir/eco_summary.txt w]
  foreach line $lines {
    puts $summary_file $line
  }
  close $summary_file
}

proc eco_figure_lines {figures suffix} {
  set lines {}
  dict for {key value} $figures {
    if {[string match *_ns $key]} {
      set value [format %.3f $value]
    }
    lappend lines "${key}_$suffix $value"
  }
  return $lines
}

# One round on the extracted wires: repair, legalize the changed cells with
# all others locked, destroy the wires of the changed nets, route them again,
# extract. Returns {added resized moved removed nets destroyed}, or {} if the
# repair changed no cell.
# Antennas of the routed nets
# The router's own antenna check passed the top's routed layout while the
# sign-off command's, with the open tool's rule for a block pin whose gate
# area lies on a higher layer, read a tile word into a partition at a ratio
# of 203 against 200 on Metal4. The open tool therefore checks the routed
# DEF here, and each pin that it finds gets a diode beside it, placed with
# every other cell locked, before its net is routed again.
proc eco_antenna_repair {} {
  global block report_dir antenna_diode out_dir
  set def $out_dir/eco_antenna.def
  set report $report_dir/eco_antenna.rpt
  write_def $def
  file delete $report
  exec env LEVEL=$::env(LEVEL) DEF=$def REPORT=$report FLOW_DIR=$::env(FLOW_DIR) PARTITION_VIEWS=$::env(PARTITION_VIEWS) \
    $::env(ANTENNA_CHECKER) -no_splash -exit $::env(FLOW_DIR)/antenna_check.tcl > $report_dir/eco_antenna.log 2>@1
  if {![file exists $report]} {
    error "eco: the antenna check wrote no report, see $report_dir/eco_antenna.log"
  }
  set violations [dict create]
  set channel [open $report]
  set net ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *(VIOLATED)* $line] && $net ne "" && $pin ne ""} {
      dict set violations $pin $net
    }
  }
  close $channel
  puts "eco: [dict size $violations] antenna violations by the open tool's check"
  if {![dict size $violations]} {
    return 0
  }

  global_route -start_incremental
  set diodes {}
  dict for {pin net_name} $violations {
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] eco_antenna_[incr ::eco_antenna_count]]
    lappend diodes $diode
    [$diode findITerm A] connect [$block findNet $net_name]
    $diode setLocation [$box xCenter] [$box yCenter]
    $diode setPlacementStatus PLACED
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {pin net_name} $violations {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64
  global_connect
  puts "eco: a diode each at [join [dict keys $violations] {, }]"
  return [dict size $violations]
}

proc eco_round {} {
  global block report_dir eco_hold_margin

  # The design as routed: each cell's master, place and status, each net's pins
  set old_cells [dict create]
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  set old_nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set old_nets [$net getName] [eco_net_pins $net]
    }
  }

  # Repair, as the route stage's last step does. Hold is repaired only at the
  # ends that miss the margin (-hold_missed_only): without it the repair also
  # pads ends that meet it narrowly, which at the top took 396 buffers with no
  # end missing and left fast hold worse once routed (0.048 ns from 0.051),
  # and at a margin of 0.15 ns took 2,593 cells and cost 0.42 ns of setup.
  global_route -start_incremental
  if {[info procs eco_clock_repair] ne ""} {
    eco_clock_repair
  }
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

  # Cells that the repair added, resized, moved or removed
  set added {}
  set resized {}
  set moved {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $old_cells $name]} {
      lappend added $inst
      continue
    }
    lassign [dict get $old_cells $name] master location orient status
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $inst
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $inst
    }
  }
  set removed 0
  foreach name [dict keys $old_cells] {
    if {![dict exists $seen $name]} {
      incr removed
    }
  }
  set touched [concat $added $resized $moved]
  set rewired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [dict exists $old_nets [$net getName]] && [dict get $old_nets [$net getName]] ne [eco_net_pins $net]} {
      incr rewired
    }
  }
  # The repair can also take the detailed wires off nets that keep their
  # cells and pins, so every connected net without a wire is routed again.
  set unwired {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [eco_net_pins $net]] > 1} {
      lappend unwired $net
    }
  }
  puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, $removed removed, $rewired nets rewired, [llength $unwired] nets without wires"
  if {![llength $touched] && !$removed && !$rewired && ![llength $unwired]} {
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
    return {}
  }

  # Legalize the new and changed cells; every other placed cell is locked
  set touched_names [dict create]
  foreach inst $touched {
    dict set touched_names [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $touched_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # No cell outside the repair may have moved
  set strays 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $touched_names $name] || ![dict exists $old_cells $name]} {
      continue
    }
    lassign [dict get $old_cells $name] master location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
      incr strays
    }
  }
  if {$strays} {
    error "eco: $strays cells outside the repair moved or changed status in legalization"
  }

  # Nets to route again: those of the touched cells, and every net whose pins
  # changed or that the repair made
  set reroute [dict create]
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [eco_net_pins $net]} {
      dict set reroute $name $net
    }
  }
  foreach net $unwired {
    dict set reroute [$net getName] $net
  }
  set destroyed 0
  dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [dict size $reroute] nets to route again, $destroyed wires destroyed"
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

  # Detailed route as in the route stage
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64
  global_connect
  puts "eco: [check_wiring] wiring faults"
  eco_extract
  return [list [llength $added] [llength $resized] [llength $moved] $removed [dict size $reroute] $destroyed]
}

# Before
eco_extract
set before [eco_figures]
eco_reports before
set failures [eco_failures $before $eco_hold_margin]
if {[info procs eco_clock_failures] ne ""} {
  lappend failures {*}[eco_clock_failures]
}
set cells_before [llength [$block getInsts]]
puts "eco: before: $before"

# Rounds, while something fails and the repair still changes cells. A hold
# repair times its new nets on estimates, and their routes can cost the
# paths setup: the next round repairs that on the extracted wires.
set totals {0 0 0 0 0 0}
set round_lines {}
set after $before
set round 0
while {[llength $failures] && $round < $eco_rounds} {
  incr round
  puts "eco: round $round: [join $failures {; }]"
  set counts [eco_round]
  if {![llength $counts]} {
    puts "eco: round $round: the repair changed no cell"
    incr round -1
    break
  }
  set totals [lmap total $totals count $counts {expr {$total + $count}}]
  set after [eco_figures]
  set failures [eco_failures $after $eco_hold_margin]
  if {[info procs eco_clock_failures] ne ""} {
    lappend failures {*}[eco_clock_failures]
  }
  set figures {}
  dict for {key value} $after {
    if {[string match *_ns $key]} {
      set value [format %.3f $value]
    }
    lappend figures $key $value
  }
  lappend round_lines "round_$round added [lindex $counts 0] resized [lindex $counts 1] nets [lindex $counts 4] $figures"
  puts "eco: round $round: $after"
}
set diodes [eco_antenna_repair]
if {$diodes} {
  eco_extract
  set after [eco_figures]
}
set markers [eco_markers]

if {!$round && !$diodes} {
  set lines [list "eco: changed nothing" "hold_margin_ns $eco_hold_margin"]
  if {[llength $failures]} {
    lappend lines "violations_left [join $failures {; }]"
  }
  eco_write_summary [concat $lines [eco_figure_lines $before before] [list "router_markers_after $markers"]]
  puts "eco: changed nothing; router markers $markers"
  return
}

eco_reports after
lassign $totals added resized moved removed rerouted destroyed
set lines [list "eco: repaired, rounds $round" "hold_margin_ns $eco_hold_margin" \
  "cells_added $added" "cells_resized $resized" "cells_moved $moved" "cells_removed $removed" \
  "cells_before $cells_before" "cells_after [llength [$block getInsts]]" \
  "nets_rerouted $rerouted" "wires_destroyed $destroyed"]
set lines [concat $lines [eco_figure_lines $before before] [eco_figure_lines $after after]]
lappend lines "antenna_diodes $diodes" "router_markers_after $markers"
if {[llength $failures]} {
  lappend lines "violations_left [join $failures {; }]"
}
eco_write_summary [concat $lines $round_lines]
puts "eco: repaired, rounds $round; router markers $markers"
