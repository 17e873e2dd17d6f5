# Clock chains set again on the routed top
#
# The placement estimate reads the long wire to the south band about 0.3 ns
# slower than the router builds it, so on the extracted layout the two bands'
# means are brought to the partitions' mean once more, by stages added to or
# taken from their chains. The routed ECO stage places and routes the change.

source $::env(FLOW_DIR)/clock_procs.tcl

proc top_clock_groups {} {
  global die_area partition_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partition_bottom 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    }
  }
  return [concat \
    [root_chain_group $block north_band [list 0 $partition_bottom [lindex $die_area 2] [lindex $die_area 3]]] \
    [root_chain_group $block south_band [list 0 0 [lindex $die_area 2] $partition_bottom]]]
}

proc top_clock_target {} {
  global partition_master partition_clock_pin partition_views
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend pins [get_property [get_pins [$inst getName]/$partition_clock_pin] arrival_max_rise]
    }
  }
  set latency [read_partition_latency $partition_views/render_part_slow_clock.txt]
  return [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $latency}]
}

# Chains first; the SRAM taps once the chains stand
proc top_clock_plan {} {
  global partition_chain_step partition_chain_limit sram_clock_lead sram_clock_eco_tolerance sram_clock_wire_cost sram_clock_reach
  global gate_delay_tolerance gate_delay_masters
  set block [ord::get_db_block]
  set target [top_clock_target]
  set groups [top_clock_groups]
  set chains [chain_plan $block core_clk $groups $target $partition_chain_step $partition_chain_limit]
  set chain_changes 0
  dict for {name figures} $chains {
    lassign $figures mean stages wanted
    puts [format "clock eco: %s, mean %.3f ns against %.3f ns, %d stages, %d wanted" $name $mean $target $stages $wanted]
    if {$wanted != $stages} {
      incr chain_changes
    }
  }
  set gates [gate_delay_plan $block core_clk $target $gate_delay_tolerance $gate_delay_masters]
  foreach entry $gates {
    lassign $entry gate mean gate_target master
    puts [format "clock eco: registers behind %s arrive %.3f ns against %.3f ns, delay cell %s" \
      [$gate getName] $mean $gate_target $master]
  }
  set taps [sram_tap_plan $block [dict create core_clk [expr {$target - $sram_clock_lead}]] \
    $sram_clock_eco_tolerance $sram_clock_wire_cost $sram_clock_reach]
  foreach entry $taps {
    lassign $entry buffer arrival sram_target net guess master
    puts [format "clock eco: %s arrives %.3f ns against %.3f ns%s%s" [$buffer getName] $arrival $sram_target \
      [expr {$net eq "" ? "" : [format ", to %s (%.3f ns off by estimate)" [$net getName] $guess]}] \
      [expr {$master eq "" ? "" : [format ", as %s (%.3f ns off)" $master $guess]}]]
  }
  return [list $groups $chains $chain_changes $taps $gates]
}

proc eco_clock_failures {} {
  lassign [top_clock_plan] groups chains chain_changes taps gates
  set failures {}
  dict for {name figures} $chains {
    lassign $figures mean stages wanted
    if {$wanted != $stages} {
      lappend failures [format "clock_%s %.3f ns, %d stages wanted" $name $mean $wanted]
    }
  }
  foreach entry $taps {
    lassign $entry buffer arrival target net guess master
    if {$net ne "" || $master ne ""} {
      lappend failures [format "%s %.3f against %.3f" [$buffer getName] $arrival $target]
    }
  }
  foreach entry $gates {
    lassign $entry gate mean target master
    lappend failures [format "registers behind %s %.3f against %.3f" [$gate getName] $mean $target]
  }
  return $failures
}

proc eco_clock_repair {} {
  global partition_chain_buffer
  set block [ord::get_db_block]
  lassign [top_clock_plan] groups chains chain_changes taps gates
  unset_dont_touch [get_cells {clock_*_band_* early_clkbuf_*}]
  unset_dont_touch [get_nets {clock_*_band*}]
  if {$chain_changes} {
    foreach {name box prefix input_net loads place} $groups {
      lassign [dict get $chains $name] mean stages wanted
      set_chain_length $block $prefix $input_net $loads $partition_chain_buffer $place $wanted
      puts "clock eco: $name, $stages stages to $wanted"
    }
    forget_sram_taps

    # The port budgets count from a register near the mean, which the chains
    # have moved, so the SDC is read again as the finish stage reads it.
    uplevel #0 {
      read_sdc $::env(SDC)
      source $::env(FLOW_DIR)/clocked.tcl
    }
  } else {
    puts "clock eco: [apply_sram_taps $taps] SRAM clock buffers on other taps or masters"
    puts "clock eco: [apply_gate_delays $block $gates] clock gates with a delay cell changed"
  }
  set_dont_touch [get_cells {clock_*_band_* early_clkbuf_*}]
  set_dont_touch [get_nets {clock_*_band*}]
}
