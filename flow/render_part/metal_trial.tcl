# Rehearsal of a metal-only change on the released partition
#
# Starts from the finished database (fill cells in place), puts the spare
# buffer of cluster 00 ahead of the nearest register data pin, hangs the
# cluster's spare flop on that data net and on a clock leaf with room, and
# routes only the changed nets again. The function stays the same, so the
# rehearsal shows the mechanics of the specification's metal-only change:
# a used spare leaves dont_touch, its input leaves the tie net, no cell
# moves, and the base layers of the GDS stay as released (make
# metal-trial-render_part compares them).

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set spare [$block findInst spare_00_buf_2_0]
if {$spare eq "NULL"} {
  error "metal_trial: spare_00_buf_2_0 is not in the database"
}
set spare_box [$spare getBBox]
set spare_x [$spare_box xCenter]
set spare_y [$spare_box yCenter]

# The nearest data pin D of a register, on a net with one driver and two
# loads or more: a functional path, so that the equivalence proof of the
# changed netlist sees the new buffer (a scan or hold-buffer path alone
# would be held off by scan_en = 0)
set best_net ""
set best_pin ""
set best_distance ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [string match spare_* [$net getName]]} {
    continue
  }
  set driver 0
  set loads {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr driver
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
  }
  if {$driver != 1 || [llength $loads] < 2 || $clock || [llength [$net getBTerms]]} {
    continue
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "D" || [[$inst getMaster] findMTerm CLK] eq "NULL"
        || [$inst isDoNotTouch]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $spare_x) + abs([$box yCenter] - $spare_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best_net $net
      set best_pin $iterm
    }
  }
}
if {$best_net eq ""} {
  error "metal_trial: no data net found"
}
set tie_net [[$spare findITerm A] getNet]
puts [format "metal_trial: spare_00_buf_2_0 (tied to %s) ahead of %s/%s on %s, %.2f um away" \
  [$tie_net getName] [[$best_pin getInst] getName] [[$best_pin getMTerm] getName] \
  [$best_net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]

# The spare flop of cluster 00 samples the same data net and is reset by
# that register's reset net; its output stays open. Its clock comes from a
# leaf net of the register tree (never a root, chain or SRAM clock net) that
# has the same source as the register's own leaf (the same clock gate, so the
# gating holds) and the same number of inverters above it, and that feeds
# fewer than 8 clock pins: the kit's fanout limit of 8 binds the tree, and
# most leaves already have 8. Of those, the leaf with the register nearest to
# the spare flop is taken.
set flop [$block findInst spare_00_dfrbpq_1_0]
if {$flop eq "NULL"} {
  error "metal_trial: spare_00_dfrbpq_1_0 is not in the database"
}
set max_leaf_sinks 8

# Sinks of a leaf net (register clock pins), or "" if the net is no leaf
proc leaf_sinks {net} {
  set sinks {}
  set driver 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        return ""
      }
      set driver 1
    } elseif {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] findMTerm Q] eq "NULL"} {
      return ""
    } else {
      lappend sinks $iterm
    }
  }
  if {!$driver} {
    return ""
  }
  return $sinks
}

# The first driver above a net that is no tree buffer or inverter, and the
# number of inverters on the way
proc tree_source {net} {
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} {
        return [list port:[[lindex [$net getBTerms] 0] getName] $inverters]
      }
      return [list none $inverters]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return [list [$driver getName] $inverters]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inverters
    }
    set net [[$driver findITerm A] getNet]
  }
  error "metal_trial: no clock source within 64 levels above [$net getName]"
}

set own_leaf [[[$best_pin getInst] findITerm CLK] getNet]
if {$own_leaf eq "NULL" || [leaf_sinks $own_leaf] eq ""} {
  error "metal_trial: [[$best_pin getInst] getName] is not clocked by a leaf net"
}
set own_source [tree_source $own_leaf]
set flop_box [$flop getBBox]
set leaf_net ""
set leaf_distance ""
set full_leaves 0
foreach net [$block getNets] {
  set sinks [leaf_sinks $net]
  if {$sinks eq "" || [tree_source $net] ne $own_source} {
    continue
  }
  if {[llength $sinks] >= $max_leaf_sinks} {
    incr full_leaves
    continue
  }
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xCenter] - [$flop_box xCenter]) + abs([$box yCenter] - [$flop_box yCenter])}]
    if {$leaf_distance eq "" || $distance < $leaf_distance} {
      set leaf_distance $distance
      set leaf_net $net
    }
  }
}
# Where every such leaf is full, a spare inverter of the cluster becomes a new
# leaf driver on the net above the register's own leaf driver, which keeps
# the source and the number of inverters (the leaf drivers are inverters).
set leaf_spare ""
if {$leaf_net eq ""} {
  set own_driver ""
  foreach iterm [$own_leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set own_driver [$iterm getInst]
    }
  }
  if {![string match sg13g2_inv_* [[$own_driver getMaster] getName]]} {
    error "metal_trial: every leaf under [lindex $own_source 0] is full, and [$own_driver getName] is no inverter"
  }
  set parent_net [[$own_driver findITerm A] getNet]
  set parent_loads 0
  foreach iterm [$parent_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr parent_loads
    }
  }
  if {$parent_loads >= $max_leaf_sinks} {
    error "metal_trial: every leaf under [lindex $own_source 0] is full, and so is [$parent_net getName] above them"
  }
  set leaf_spare [$block findInst spare_00_[string range [[$own_driver getMaster] getName] 7 end]_0]
  if {$leaf_spare eq "NULL"} {
    error "metal_trial: cluster 00 has no spare [[$own_driver getMaster] getName]"
  }
}
set reset_net [[[$best_pin getInst] findITerm RESET_B] getNet]
if {$reset_net eq "NULL"} {
  error "metal_trial: [[$best_pin getInst] getName] has no reset net"
}
set flop_tie [[$flop findITerm CLK] getNet]
if {$leaf_spare eq ""} {
  puts [format "metal_trial: spare_00_dfrbpq_1_0 (tied to %s) on leaf net %s (%d clock pins, a register %.2f um away; %d full leaves under %s, %d inverters above), reset %s" \
    [$flop_tie getName] [$leaf_net getName] [llength [leaf_sinks $leaf_net]] \
    [expr {$leaf_distance / double([$block getDbUnitsPerMicron])}] $full_leaves {*}$own_source \
    [$reset_net getName]]
} else {
  puts [format "metal_trial: all %d leaves under %s (%d inverters above) feed %d clock pins, so spare_00_dfrbpq_1_0 (tied to %s) is clocked by %s on %s (%d loads before), reset %s" \
    $full_leaves {*}$own_source $max_leaf_sinks [$flop_tie getName] [$leaf_spare getName] \
    [$parent_net getName] $parent_loads [$reset_net getName]]
}

# Slow-corner timing of the released wiring, for comparison: the SDC read
# again with the port budgets on the built tree, as from the route stage on,
# and the SDC's own margins without the flow's aim
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/clocked.tcl
set_signoff_aim -off
extract_parasitics -for_timing -ext_model_file $rcx_rules
set register_clock [get_pins [[$best_pin getInst] getName]/CLK]
set released_setup [sta::worst_slack -max]
set released_arrival [get_property $register_clock arrival_max_rise]

# Cells and places before the change
set places {}
foreach inst [$block getInsts] {
  lappend places [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
[$spare findITerm A] disconnect
$best_pin disconnect
set new_net [odb::dbNet_create $block metal_trial_net_0]
[$spare findITerm A] connect $best_net
[$spare findITerm X] connect $new_net
$best_pin connect $new_net
$flop setDoNotTouch 0
$flop_tie setDoNotTouch 0
foreach pin {D CLK RESET_B} {
  [$flop findITerm $pin] disconnect
}
[$flop findITerm D] connect $best_net
set changed_nets [list $best_net $new_net $tie_net $reset_net $flop_tie]
if {$leaf_spare eq ""} {
  [$flop findITerm CLK] connect $leaf_net
  lappend changed_nets $leaf_net
} else {
  set leaf_tie [[$leaf_spare findITerm A] getNet]
  $leaf_spare setDoNotTouch 0
  $leaf_tie setDoNotTouch 0
  [$leaf_spare findITerm A] disconnect
  [$leaf_spare findITerm A] connect $parent_net
  set leaf_net [odb::dbNet_create $block metal_trial_clock_0]
  $leaf_net setSigType CLOCK
  [$leaf_spare findITerm Y] connect $leaf_net
  [$flop findITerm CLK] connect $leaf_net
  lappend changed_nets $parent_net $leaf_net
  if {[lsearch -exact $changed_nets $leaf_tie] < 0} {
    lappend changed_nets $leaf_tie
  }
}
[$flop findITerm RESET_B] connect $reset_net
foreach net [lsort -unique $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $out_dir/metal_trial_drc.rpt -droute_end_iter 64
global_connect

# Slow-corner timing of the changed wiring: worst setup slack, and the clock
# arrival at the register and at the new flop
extract_parasitics -for_timing -ext_model_file $rcx_rules
puts [format "metal_trial: slow corner, worst setup slack %.3f ns (released %.3f); clock at %s %.3f ns (released %.3f), at spare_00_dfrbpq_1_0 %.3f ns" \
  [sta::worst_slack -max] $released_setup [[$best_pin getInst] getName] \
  [get_property $register_clock arrival_max_rise] $released_arrival \
  [get_property [get_pins spare_00_dfrbpq_1_0/CLK] arrival_max_rise]]

# No cell may be added, removed, resized or moved
set after {}
foreach inst [$block getInsts] {
  lappend after [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {$after ne $places} {
  error "metal_trial: the cells or their places changed"
}
puts "metal_trial: [llength $after] cells, none added, removed, resized or moved"

write_verilog -remove_cells $fill_cells $out_dir/metal_trial.v
write_gds -tech $lyt_file -cells $gds_files -allow_empty $gds_allow_empty $out_dir/metal_trial.gds
