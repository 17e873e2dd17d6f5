# Partition clock trunk and the top tree's delay
#
# The partitions' clock pins leave the tree builder's hands, because their
# timing views state the latency to the clock gates, about 0.5 ns short of
# the latency to the registers. Each pin gets a leaf buffer fed by a balanced
# trunk from the clock port (root, one branch buffer between each pair of
# partitions, one leaf buffer a pin). The top's own tree is then delayed at
# its root by a chain of buffers, until its register mean lies one partition
# latency after the partition pins, so that both levels share one mean.

proc place_buffer {block master name x y input output} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Partition pins off the tree
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set iterm [$inst findITerm $partition_clock_pin]
    lappend partition_pins [list [lindex [[$inst getBBox] xCenter] 0] $inst $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
set partition_pins [lsort -integer -index 0 $partition_pins]
if {[llength $partition_pins] != 4} {
  error "partition clock: found [llength $partition_pins] partitions, expected 4"
}

# The tree for the top's own sinks
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# Trunk: root below the port, branches between partition pairs, leaves at the pins
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xCenter] / double($dbu)}]
set partition_top [expr {[[[lindex $partition_pins 0 1] getBBox] yMax] / double($dbu)}]
set trunk_y [expr {$partition_top + $partition_trunk_offset}]
set trunk_net [clock_net $block partition_clock_trunk]
place_buffer $block $partition_trunk_buffer partition_clock_root $port_x $trunk_y $port_net $trunk_net
foreach {side first second} {west 0 1 east 2 3} {
  set branch_net [clock_net $block partition_clock_$side]
  set pins [lrange $partition_pins $first $second]
  set pin_xs {}
  foreach pin $pins {
    lassign $pin x inst iterm
    lappend pin_xs [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
  }
  set branch_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2.0}]
  place_buffer $block $partition_trunk_buffer partition_clock_${side}_branch $branch_x $trunk_y $trunk_net $branch_net
  foreach pin $pins pin_x $pin_xs {
    lassign $pin x inst iterm
    set name [regsub -all {[\\\[\]]} [$inst getName] {}]
    set leaf_net [clock_net $block partition_clock_$name]
    set pin_y [expr {[[$iterm getBBox] yCenter] / double($dbu)}]
    place_buffer $block $partition_leaf_buffer partition_clock_${name}_leaf $pin_x [expr {$pin_y + $partition_halo + 2.0}] \
      $branch_net $leaf_net
    $iterm connect $leaf_net
  }
}

# Delay chain at the root of the top's tree
# Stages are added next to the tree's root while the top's register mean
# stays short of its target.
set root_loads {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] ne "partition_clock_root"} {
    lappend root_loads $iterm
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/clocked.tcl

proc partition_pin_mean {} {
  global partition_pins partition_clock_pin
  set total 0.0
  foreach pin $partition_pins {
    lassign $pin x inst
    set total [expr {$total + [get_property [get_pins [$inst getName]/$partition_clock_pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $partition_pins]}]
}

set tree_input $port_net
set chain_x [expr {$port_x + 6.0}]
for {set chain_stage 0} {1} {incr chain_stage} {
  detailed_placement
  estimate_parasitics -placement
  set pin_mean [partition_pin_mean]
  set top_mean [register_mean $block core_clk]
  set target [expr {$pin_mean + $partition_clock_latency}]
  puts [format "partition clock: %d chain stages, pins %.3f ns, top register mean %.3f ns, target %.3f ns" \
    $chain_stage $pin_mean $top_mean $target]
  if {$top_mean + $partition_chain_step / 2.0 >= $target} {
    break
  }
  if {$chain_stage == $partition_chain_limit} {
    error "partition clock: $chain_stage chain stages leave the top's mean short of its target"
  }
  set stage_net [clock_net $block core_clk_delay_$chain_stage]
  place_buffer $block $partition_chain_buffer core_clk_delay_${chain_stage}_buffer $chain_x [expr {$trunk_y + 8.0}] \
    $tree_input $stage_net
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $stage_net
  }
  set tree_input $stage_net
  set chain_x [expr {$chain_x + 6.0}]
}

# Repairs would take the trunk and the chain for plain buffers
set_dont_touch [get_cells {partition_clock_* core_clk_delay_*}]
set_dont_touch [get_nets {partition_clock_* core_clk_delay_*}]
