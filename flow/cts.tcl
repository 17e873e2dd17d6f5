# Clock tree, SRAM clocks ahead of the registers, timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placement regions end here
# Clock and repair buffers join no region, and the regions would keep them
# out of the bands, far from their registers. The boxes of the clock regions
# are kept.
set region_boxes {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set region_boxes [$region getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SRAM clock pins stay off the tree while it is built
source $::env(FLOW_DIR)/clock_procs.tcl
set early_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $early_clock_masters} {
    continue
  }
  foreach pin $early_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend early_pins $inst [list $iterm [clock_port $iterm]]
      $iterm disconnect
    }
  }
}

if {[info exists partition_master]} {
  source $::env(FLOW_DIR)/$level/partition_clock.tcl
} else {
  # Each band gets a subtree below a root at its west end, where the clock
  # comes down the corridor. One tree over all of them placed its upper
  # levels by the middle of the bands and ran band A's clock through the
  # corridor twice, 0.28 ns late.
  # The front end gets a root of its own below the clock pin, so that a chain
  # can hold it back to the bands, whose clock comes the long way down the
  # corridor. Its tree's latency moved by 0.27 ns when the spare cells came
  # in, against 0.06 and 0.14 ns for bands A and B.
  set port_net [[$block findBTerm core_clk] getNet]
  set regions {}
  set front_bottom 0.0
  foreach name $clock_regions {
    set box [dict get $region_boxes $name]
    set front_bottom [expr {max($front_bottom, [lindex $box 3])}]
    lappend regions $name $box [list $clock_region_root_x [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]]
  }
  set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  lassign $die_area die_x0 die_y0 die_x1 die_y1
  set front_box [list $die_x0 $front_bottom $die_x1 $die_y1]
  lappend regions front_end $front_box [list [expr {[$port_box xCenter] / double($dbu)}] [expr {$die_y1 - $front_root_depth}]]
  set region_roots [make_clock_regions $block $port_net $regions $clock_region_buffer]
  set_dont_touch [get_cells {clock_*_root clock_*_head}]
  clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

  set_dont_touch [get_nets {clock_*_entry}]

  # Chains: every region to the latest region's mean
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source $::env(FLOW_DIR)/clocked.tcl
  detailed_placement
  estimate_parasitics -placement
  # The boxes stay with the database for the routed ECO stage
  set chain_groups {}
  foreach {name box place} $regions {
    lappend chain_groups {*}[root_chain_group $block $name $box]
    odb::dbStringProperty_create $block clock_region_$name $box
  }
  unset_dont_touch [get_cells {clock_*_head}]
  unset_dont_touch [get_nets {clock_*_entry}]
  balance_clock_groups $block core_clk $chain_groups latest $clock_chain_step $clock_chain_buffer $clock_chain_limit \
    {detailed_placement; estimate_parasitics -placement}
  set_dont_touch [get_cells -quiet {clock_*_root clock_*_head clock_*_delay_*}]
  set_dont_touch [get_nets -quiet {clock_*_entry clock_*_delay_*}]
}

# Constraints again, now that the port budgets can find the mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/clocked.tcl
estimate_parasitics -placement

# SRAM clocks join the tree early
# Each SRAM gets a buffer of its own beside its clock pins, fed from the tree
# net whose arrival comes nearest the target once the buffer's delay is added.
# The choice is made twice, the second time with the delay that was measured.
# A net behind a clock gate is never taken, because the gate would stop the
# SRAM's clock.
set tree_drivers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  set tap_name [expr {[string match clkbuf* [$inst getName]] || ([sram_tap_roots] && [string match clock_*_root [$inst getName]]) || ([sram_tap_roots] && [string match clock_*_head [$inst getName]])}]
  if {$tap_name && $output ne "NULL" && [$output getNet] ne "NULL"
      && ![behind_clock_gate $output] && [tap_has_room [$output getNet]]} {
    lappend tree_drivers [list [clock_port [$inst findITerm A]] [$output getNet] \
      [get_property [get_pins [$inst getName]/X] arrival_max_rise] {*}[$inst getLocation]]
  }
}
set early_buffers {}
set register_means {}
dict for {inst pins} $early_pins {
  lassign [lindex $pins 0] first_pin clock_port
  if {![dict exists $register_means $clock_port]} {
    dict set register_means $clock_port [register_mean $block $clock_port]
  }
  set target [expr {[dict get $register_means $clock_port] - $sram_clock_lead}]
  set name [regsub -all {[\\\[\]]} [$inst getName] {}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] early_clkbuf_$name]
  set net [odb::dbNet_create $block early_clknet_$name]
  [$buffer findITerm X] connect $net
  $net setSigType CLOCK
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  set pin_x [[$first_pin getBBox] xCenter]
  set pin_y [[$first_pin getBBox] yCenter]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend early_buffers [list $buffer $target $pin_x $pin_y $clock_port]
}

# Head feeds
# Where the level asks for it, the SRAM clock buffers of a band hang on one
# repeater beside the band's head, so the long wires to the SRAMs load the
# repeater and not the band's tree, and the SRAM clocks follow the band when
# its chain changes. Only each buffer's master is tuned then.
set head_fed {}
if {[info exists sram_clock_head_feed] && $sram_clock_head_feed} {
  set heads [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clock_*_head]
  set feeds {}
  foreach early $early_buffers {
    lassign $early buffer target pin_x pin_y clock_port
    set nearest ""
    set nearest_distance 1e12
    foreach head_name $heads {
      set head [$block findInst $head_name]
      lassign [$head getLocation] head_x head_y
      set distance [expr {abs($head_x - $pin_x) + abs($head_y - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest $head
        set nearest_distance $distance
      }
    }
    set head_name [$nearest getName]
    if {![dict exists $feeds $head_name]} {
      set band [string range $head_name 0 end-[string length _head]]
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_repeater] ${band}_sram_repeater]
      set feed [odb::dbNet_create $block ${band}_sram_feed]
      $feed setSigType CLOCK
      connect_clock_tap [$repeater findITerm A] [[$nearest findITerm X] getNet]
      [$repeater findITerm X] connect $feed
      $repeater setLocation {*}[$nearest getLocation]
      $repeater setPlacementStatus PLACED
      dict set feeds $head_name $feed
    }
    [$buffer findITerm A] connect [dict get $feeds $head_name]
    dict set head_fed [$buffer getName] $head_name
    puts "sram clock: [$buffer getName] fed from $head_name through its band's SRAM repeater"
  }
}
detailed_placement
foreach repeater [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clock_*_sram_repeater] {
  set_dont_touch [get_cells $repeater]
}

foreach round {1 2} {
  set buffer_delay $sram_clock_buffer_delay
  foreach early $early_buffers {
    lassign $early buffer target pin_x pin_y clock_port
    if {[dict exists $head_fed [$buffer getName]]} {
      continue
    }
    set input [$buffer findITerm A]
    if {$round == 2} {
      set buffer_delay [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise] \
        - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    }
    set best ""
    set best_cost 1e9
    foreach driver $tree_drivers {
      lassign $driver port net arrival x y
      if {$port ne $clock_port} {
        continue
      }
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set cost [expr {abs($arrival + $buffer_delay - $target) + $distance * $sram_clock_wire_cost}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    connect_clock_tap $input $best
  }
  estimate_parasitics -placement
}

# An SRAM clock that still comes early takes a slower buffer, one step at
# a time, while the step brings it nearer its target.
foreach early $early_buffers {
  lassign $early buffer target
  foreach master $sram_clock_slower {
    set arrival [get_property [get_pins [$buffer getName]/X] arrival_max_rise]
    if {$arrival >= $target - $sram_clock_tolerance} {
      break
    }
    set previous [$buffer getMaster]
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set slower [get_property [get_pins [$buffer getName]/X] arrival_max_rise]
    if {abs($slower - $target) > abs($arrival - $target)} {
      $buffer swapMaster $previous
      estimate_parasitics -placement
      break
    }
  }
}

# Result against the target
# Repairs would take these for plain buffers.
foreach early $early_buffers {
  lassign $early buffer target
  set_dont_touch [get_cells [$buffer getName]]
  set arrival [get_property [get_pins [$buffer getName]/X] arrival_max_rise]
  puts [format "sram clock: %s arrives %.3f ns, target %.3f ns" [$buffer getName] $arrival $target]
}
foreach {clock_port} [lsort -unique [lmap port [get_ports -quiet {core_clk ring_clk}] {get_full_name $port}]] {
  puts [format "register mean: %s %.3f ns" $clock_port [register_mean $block $clock_port]]
}

# Port buffers kept
# The repairs may take out a port's only buffer: at the top they removed the
# one on core_rst_n, which then met its synchronizer directly, broke the
# port-buffer rule and missed removal in shift mode.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $cells] == 1 && [string match sg13g2_buf_* [[[lindex $cells 0] getMaster] getName]]} {
      set_dont_touch [get_cells [[lindex $cells 0] getName]]
      incr kept
    }
  }
  puts "port buffers kept: $kept"
}

# Delay behind reset ports
# The flow times the functional mode alone, where a reset port has no hold
# check. Shift mode gives the port no least input delay and checks removal
# at the synchronizer, which the port buffer alone missed by 0.022 ns at the
# fast corner.
if {[info exists reset_delay_ports]} {
  foreach port $reset_delay_ports {
    set port_net [[$block findBTerm $port] getNet]
    set port_buffer [[lindex [$port_net getITerms] 0] getInst]
    set loads {}
    foreach iterm [[[$port_buffer findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set delay [insert_buffer -buffer_cell $reset_delay_cell -load_pins $loads \
      -buffer_name ${port}_delay -net_name ${port}_delay]
    set_dont_touch $delay
    puts "reset delay: [get_full_name $delay] behind [$port_buffer getName]"
  }
}

# Timing repair on the built tree
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_early
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/stage_report.tcl
