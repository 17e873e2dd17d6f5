# Rehearsal of a metal-only change on a released level
#
# Starts from the finished database (fill cells in place), puts a spare
# buffer ahead of a register's data pin (the register farthest from its
# nearest cluster, of that cluster), hangs the cluster's spare flop on that
# data net and on a clock leaf with room, and
# routes only the changed nets again. The function stays the same, so the
# rehearsal shows the mechanics of the specification's metal-only change:
# a used spare leaves dont_touch, its input leaves the tie net, no cell
# moves, and the base layers of the GDS stay as released (make
# metal-trial-render_part compares them).

set block [ord::get_db_block]
source $::env(FLOW_DIR)/spare_procs.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Each cluster's place, by its spare buffer
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_buf_2_0$} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    dict set clusters $cluster [list [$box xCenter] [$box yCenter]]
  }
}
if {![dict size $clusters]} {
  error "metal_trial: no spare clusters in the database"
}

# The register whose nearest cluster is farthest, the worst case that the
# clusters' reach allows. Only a data pin D on a net with one driver, two
# loads or more and no port counts: a functional path, so that the
# equivalence proof of the changed netlist sees the new buffer (a scan or
# hold-buffer path alone would be held off by scan_en = 0).
set best_net ""
set best_pin ""
set best_distance ""
set best_cluster ""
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
    set nearest ""
    set nearest_cluster ""
    dict for {cluster place} $clusters {
      lassign $place x y
      set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_cluster $cluster
      }
    }
    if {$best_distance eq "" || $nearest > $best_distance} {
      set best_distance $nearest
      set best_net $net
      set best_pin $iterm
      set best_cluster $nearest_cluster
    }
  }
}
if {$best_net eq ""} {
  error "metal_trial: no data net found"
}
set spare [$block findInst spare_${best_cluster}_buf_2_0]
set tie_net [[$spare findITerm A] getNet]
puts [format "metal_trial: %s (tied to %s) ahead of %s/%s on %s, %.2f um away, the farthest register from its nearest cluster" \
  [$spare getName] [$tie_net getName] [[$best_pin getInst] getName] [[$best_pin getMTerm] getName] \
  [$best_net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]

# The cluster's spare flop samples the same data net and is reset by
# that register's reset net; its output stays open. Its clock comes from a
# leaf net of the register tree (never a root, chain or SRAM clock net) that
# has the same source as the register's own leaf (the same clock gate, so the
# gating holds) and the same number of inverters above it, and that feeds
# fewer than 8 clock pins: the kit's fanout limit of 8 binds the tree, and
# most leaves already have 8. Of those, the leaf with the register nearest to
# the spare flop is taken if that register is within leaf_reach; a farther
# leaf would bring a long clock wire.
set flop [$block findInst spare_${best_cluster}_dfrbpq_1_0]
if {$flop eq "NULL"} {
  error "metal_trial: spare_${best_cluster}_dfrbpq_1_0 is not in the database"
}
set max_leaf_sinks 8
set leaf_reach 100.0

# All leaves of the level, and those already at the limit
set all_leaves 0
set all_full 0
foreach net [$block getNets] {
  set sinks [leaf_sinks $net]
  if {$sinks ne ""} {
    incr all_leaves
    if {[llength $sinks] >= $max_leaf_sinks} {
      incr all_full
    }
  }
}
puts "metal_trial: $all_full of $all_leaves leaf nets feed $max_leaf_sinks register clock pins"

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
# Where no such leaf has room near the flop, a spare of the cluster with the
# function of the register's own leaf driver (inverter or buffer) becomes a
# new leaf driver on the net above it, which keeps the source and the number
# of inverters.
set leaf_spare ""
set units [$block getDbUnitsPerMicron]
if {$leaf_net ne "" && $leaf_distance > $leaf_reach * $units} {
  puts [format "metal_trial: the nearest leaf with room, %s, has its nearest register %.2f um from the flop" \
    [$leaf_net getName] [expr {$leaf_distance / double($units)}]]
  set leaf_net ""
}
if {$leaf_net eq ""} {
  set own_driver ""
  foreach iterm [$own_leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set own_driver [$iterm getInst]
    }
  }
  set own_kind [[$own_driver getMaster] getName]
  if {[string match sg13g2_inv_* $own_kind]} {
    set spare_kind inv_4
  } elseif {[string match sg13g2_buf_* $own_kind]} {
    set spare_kind buf_8
  } else {
    error "metal_trial: [$own_driver getName] ($own_kind) is no tree buffer or inverter"
  }
  set parent_net [[$own_driver findITerm A] getNet]
  set parent_loads 0
  foreach iterm [$parent_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr parent_loads
    }
  }
  if {$parent_loads >= $max_leaf_sinks} {
    error "metal_trial: no leaf under [lindex $own_source 0] has room near the flop, and [$parent_net getName] above them is full"
  }
  set leaf_spare [$block findInst spare_${best_cluster}_${spare_kind}_0]
  if {$leaf_spare eq "NULL"} {
    error "metal_trial: cluster $best_cluster has no spare $spare_kind"
  }
}
set reset_net [[[$best_pin getInst] findITerm RESET_B] getNet]
if {$reset_net eq "NULL"} {
  error "metal_trial: [[$best_pin getInst] getName] has no reset net"
}
set flop_tie [[$flop findITerm CLK] getNet]
if {$leaf_spare eq ""} {
  puts [format "metal_trial: %s (tied to %s) on leaf net %s (%d clock pins, a register %.2f um away; %d full leaves under %s, %d inverters above), reset %s" \
    [$flop getName] [$flop_tie getName] [$leaf_net getName] [llength [leaf_sinks $leaf_net]] \
    [expr {$leaf_distance / double([$block getDbUnitsPerMicron])}] $full_leaves {*}$own_source \
    [$reset_net getName]]
} else {
  puts [format "metal_trial: no leaf under %s (%d inverters above) has room near the flop (%d feed %d clock pins), so %s (tied to %s) is clocked by %s on %s (%d loads before, %s's input), reset %s" \
    {*}$own_source $full_leaves $max_leaf_sinks [$flop getName] [$flop_tie getName] [$leaf_spare getName] \
    [$parent_net getName] $parent_loads [$own_driver getName] [$reset_net getName]]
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
  foreach iterm [$leaf_spare getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $leaf_net
    }
  }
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
puts [format "metal_trial: slow corner, worst setup slack %.3f ns (released %.3f); clock at %s %.3f ns (released %.3f), at %s %.3f ns" \
  [sta::worst_slack -max] $released_setup [[$best_pin getInst] getName] \
  [get_property $register_clock arrival_max_rise] $released_arrival \
  [$flop getName] [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]]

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
