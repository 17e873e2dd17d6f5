# Clock chains and SRAM clock taps set again on the routed partition

source $::env(FLOW_DIR)/clock_procs.tcl

proc partition_clock_groups {} {
  global clock_regions
  set block [ord::get_db_block]
  set groups {}
  foreach name [concat $clock_regions front_end] {
    set property [odb::dbStringProperty_find $block clock_region_$name]
    if {$property eq "NULL"} {
      error "clock eco: the database holds no box of clock region $name"
    }
    lappend groups {*}[root_chain_group $block $name [$property getValue]]
  }
  return $groups
}

# Chains first, the SRAM taps once they stand
# The target is the latest region's mean without its chain, each stage taken
# as one step. Aimed at the latest mean as it stands, the chains crept later
# from round to round: each stage added made its region the latest one.
proc partition_clock_plan {} {
  global sram_clock_lead sram_clock_eco_tolerance sram_clock_wire_cost sram_clock_reach clock_chain_step clock_chain_limit
  set block [ord::get_db_block]
  set groups [partition_clock_groups]
  set latest 0.0
  foreach {name box prefix input_net loads place} $groups {
    set natural [expr {[region_mean $block core_clk $box] - [chain_stages $block $prefix] * $clock_chain_step}]
    set latest [expr {max($latest, $natural)}]
  }
  set chains [chain_plan $block core_clk $groups $latest $clock_chain_step $clock_chain_limit]
  set chain_changes 0
  dict for {name figures} $chains {
    lassign $figures mean stages wanted
    puts [format "clock eco: %s, mean %.3f ns against %.3f ns, %d stages, %d wanted" $name $mean $latest $stages $wanted]
    if {$wanted != $stages} {
      incr chain_changes
    }
  }
  set target [expr {[register_mean $block core_clk] - $sram_clock_lead}]
  set taps [sram_tap_plan $block [dict create core_clk $target] $sram_clock_eco_tolerance $sram_clock_wire_cost $sram_clock_reach]
  foreach entry $taps {
    lassign $entry buffer arrival sram_target net guess master
    puts [format "clock eco: %s arrives %.3f ns against %.3f ns%s%s" [$buffer getName] $arrival $sram_target \
      [expr {$net eq "" ? "" : [format ", to %s (%.3f ns off by estimate)" [$net getName] $guess]}] \
      [expr {$master eq "" ? "" : [format ", as %s (%.3f ns off)" $master $guess]}]]
  }
  return [list $groups $chains $chain_changes $taps]
}

proc eco_clock_failures {} {
  lassign [partition_clock_plan] groups chains chain_changes taps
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
  return $failures
}

proc eco_clock_repair {} {
  global clock_chain_buffer
  set block [ord::get_db_block]
  lassign [partition_clock_plan] groups chains chain_changes taps
  unset_dont_touch [get_cells -quiet {clock_*_head clock_*_delay_* early_clkbuf_*}]
  unset_dont_touch [get_nets {clock_*_entry clock_*_delay_*}]
  if {$chain_changes} {
    foreach {name box prefix input_net loads place} $groups {
      lassign [dict get $chains $name] mean stages wanted
      set_chain_length $block $prefix $input_net $loads $clock_chain_buffer $place $wanted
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
  }
  set_dont_touch [get_cells {clock_*_head clock_*_delay_* early_clkbuf_*}]
  set_dont_touch [get_nets -quiet {clock_*_entry clock_*_delay_*}]
}
