# SRAM clock taps set again on the routed partition

source $::env(FLOW_DIR)/clock_procs.tcl

proc partition_tap_plan {} {
  global sram_clock_lead sram_clock_eco_tolerance sram_clock_wire_cost sram_clock_reach
  set block [ord::get_db_block]
  set target [expr {[register_mean $block core_clk] - $sram_clock_lead}]
  set taps [sram_tap_plan $block [dict create core_clk $target] $sram_clock_eco_tolerance $sram_clock_wire_cost $sram_clock_reach]
  foreach entry $taps {
    lassign $entry buffer arrival sram_target net guess master
    puts [format "clock eco: %s arrives %.3f ns against %.3f ns%s%s" [$buffer getName] $arrival $sram_target \
      [expr {$net eq "" ? "" : [format ", to %s (%.3f ns off by estimate)" [$net getName] $guess]}] \
      [expr {$master eq "" ? "" : [format ", as %s (%.3f ns off)" $master $guess]}]]
  }
  return $taps
}

proc eco_clock_failures {} {
  set failures {}
  foreach entry [partition_tap_plan] {
    lassign $entry buffer arrival target net guess master
    if {$net ne "" || $master ne ""} {
      lappend failures [format "%s %.3f against %.3f" [$buffer getName] $arrival $target]
    }
  }
  return $failures
}

proc eco_clock_repair {} {
  set taps [partition_tap_plan]
  unset_dont_touch [get_cells early_clkbuf_*]
  puts "clock eco: [apply_sram_taps $taps] SRAM clock buffers on other taps or masters"
  set_dont_touch [get_cells early_clkbuf_*]
}
