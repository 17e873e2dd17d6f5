# Partition clock trunk and the top's band trees
#
# The partitions' clock pins leave the tree builder's hands, because their
# timing views state the latency to the clock gates, about 0.5 ns short of
# the latency to the registers. Each pin gets a leaf buffer fed by a balanced
# trunk from the clock port (root, one branch buffer between each pair of
# partitions, one leaf buffer a pin). The south band's sinks hang below a
# root of their own, reached by one long wire down the middle channel. Each
# band is then delayed by a chain of buffers, at the port for the north band
# and before its root for the south band, until its register mean lies one
# partition latency after the partition pins, so that both levels share one
# mean. The placement estimate reads the long wire about 0.3 ns slower than
# the router builds it, so the chains are set again on the routed layout.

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

# The partition's latency, from its own timing view's session
set partition_clock_latency [read_partition_latency $partition_views/render_part_slow_clock.txt]
puts "partition clock: latency $partition_clock_latency ns from the partition's slow view"

# Each band's sinks below a root of their own: the north band's beside the
# trunk, the south band's below the port at the far end of the long wire
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xCenter] / double($dbu)}]
set partition_top [expr {[[[lindex $partition_pins 0 1] getBBox] yMax] / double($dbu)}]
set partition_bottom [expr {[[[lindex $partition_pins 0 1] getBBox] yMin] / double($dbu)}]
set trunk_y [expr {$partition_top + $partition_trunk_offset}]
set south_box [list 0 0 [lindex $die_area 2] $partition_bottom]
set north_box [list 0 $partition_bottom [lindex $die_area 2] [lindex $die_area 3]]
make_clock_regions $block $port_net [list \
  north_band $north_box [list [expr {$port_x + 6.0}] [expr {$trunk_y + 8.0}]] \
  south_band $south_box [list $port_x [expr {$partition_bottom - $partition_halo - 20.0}]]] \
  $partition_trunk_buffer
set_dont_touch [get_cells {clock_*_band_root clock_*_band_head}]

# The trees for the top's own sinks
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -buf_list $cts_buffers

# Clock ports within the fanout limit
# The tree builder once left ring_clk driving nine loads against the limit
# of eight. The loads nearest the port then move behind one buffer beside
# them, since they come early anyway.
foreach port [lmap bterm [$block getBTerms] {$bterm getName}] {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [$net getITerms]
  set excess [expr {[llength $loads] - $cts_cluster_size}]
  if {$excess <= 0} {
    continue
  }
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set by_distance {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend by_distance [list [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}] $iterm]
  }
  set moved [lmap entry [lrange [lsort -integer -index 0 $by_distance] 0 $excess] {lindex $entry 1}]
  set near_net [clock_net $block ${port}_near]
  set x 0
  set y 0
  foreach iterm $moved {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    $iterm disconnect
    $iterm connect $near_net
  }
  set count [llength $moved]
  place_buffer $block $port_fanout_buffer ${port}_near_buffer \
    [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}] $net $near_net
  puts "clock fanout: $count loads of $port behind ${port}_near_buffer"
}

# Trunk: root below the port, branches between partition pairs, leaves at the pins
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

# Delay chains of the two bands, after their roots
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/clocked.tcl
detailed_placement
estimate_parasitics -placement
set pin_mean 0.0
foreach pin $partition_pins {
  lassign $pin x inst
  set pin_mean [expr {$pin_mean + [get_property [get_pins [$inst getName]/$partition_clock_pin] arrival_max_rise] / 4.0}]
}
set target [expr {$pin_mean + $partition_clock_latency}]
puts [format "partition clock: pins %.3f ns, target of the top's register mean %.3f ns" $pin_mean $target]
set groups [concat [root_chain_group $block north_band $north_box] [root_chain_group $block south_band $south_box]]
unset_dont_touch [get_cells {clock_*_band_head}]
balance_clock_groups $block core_clk $groups $target $partition_chain_step $partition_chain_buffer $partition_chain_limit \
  {detailed_placement; estimate_parasitics -placement}

# Repairs would take the trunk and the chain for plain buffers
set_dont_touch [get_cells {partition_clock_* clock_*_band_*}]
set_dont_touch [get_nets {partition_clock_* clock_*_band*}]
