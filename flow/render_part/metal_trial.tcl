# Rehearsal of a metal-only change on the released partition
#
# Starts from the finished database (fill cells in place), puts the spare
# buffer of cluster 00 ahead of the nearest register data pin, and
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
foreach net [list $best_net $new_net $tie_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $out_dir/metal_trial_drc.rpt -droute_end_iter 64
global_connect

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
