# Worst setup and hold path of each path class of the speed-grade plan,
# sourced by flat_timing.tcl in its session

set classes_file $out_dir/${run}_classes.txt
set classes_paths $out_dir/${run}_classes.paths
set classes [open $classes_file w]
puts $classes [format "%-40s %-6s %9s  %s" class check slack "start -> end"]
set paths_channel [open $classes_paths w]
close $paths_channel

proc pins_of {pattern} {
  set found [get_pins -quiet -hierarchical $pattern]
  if {![llength $found]} {
    error "grade paths: no pin matches $pattern"
  }
  return $found
}

proc cells_of {pattern} {
  set found [get_cells -quiet -hierarchical $pattern]
  if {![llength $found]} {
    error "grade paths: no cell matches $pattern"
  }
  return $found
}

proc ports_of {pattern} {
  set found [get_ports -quiet $pattern]
  if {![llength $found]} {
    error "grade paths: no port matches $pattern"
  }
  return $found
}

# A class with no path at all is an error, not a pass.
# Each search frees the paths of the one before, so each worst path is
# reported in full as soon as it is found.
proc class_worst {title args} {
  class_checks $title {max min} {*}$args
}

proc class_checks {title delays args} {
  global classes classes_paths
  foreach delay $delays {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
      error "grade paths: no [expr {$delay eq "max" ? "setup" : "hold"}] path for $title"
    }
    set end [lindex $ends 0]
    puts $classes [format "%-40s %-6s %9.3f  %s -> %s" $title [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    set channel [open $classes_paths a]
    puts $channel "\n$title, [expr {$delay eq "max" ? "setup" : "hold"}]"
    close $channel
    sta::redirect_file_append_begin $classes_paths
    sta::report_path_ends [list $end]
    sta::redirect_file_end
  }
}

# SRAM reads
set bank_macros [cells_of *u_bank.u_ram.u_macro]
set tile_macros [cells_of u_tile_writer.g_buffer*.u_ram.u_macro]
set playback_macros [cells_of u_playback.g_buffer*.u_ram.u_macro]
class_worst "bank SRAM read" -from $bank_macros
class_worst "tile buffer SRAM read" -from $tile_macros
class_worst "playback buffer SRAM read" -from $playback_macros

# Writes and addresses into the SRAMs
class_worst "into the bank SRAMs" -to $bank_macros
class_worst "into the tile buffer SRAMs" -to $tile_macros
class_worst "into the playback buffer SRAMs" -to $playback_macros

# Accumulator loop: read-data register or forwarded word, add, write register
set loop_ends [cells_of *u_bank.write_data*]
class_worst "accumulator loop, read-data register" -from [cells_of *u_bank.u_ram.read_data*] -to $loop_ends
class_worst "accumulator loop, forwarded words" \
  -from [concat [cells_of *u_bank.write_data*] [cells_of *u_bank.history*]] -to $loop_ends

# Inputs and outputs of the top
class_worst "trigger input" -from [ports_of {trig_valid trig_time[*]}]
class_worst "scene feed input" -from [ports_of {scene_valid scene_last scene_data[*]}]
class_worst "scene feed ready output" -to [ports_of scene_ready]
class_worst "DAC outputs" -to [ports_of {dac_data[*] dac_marker[*] dac_shot_ready}]

# Across the partition boundary
class_worst "partition read-back (cfg_rdata) to the top" -through [pins_of u_part*/cfg_r*]
class_worst "drain bus into the top sum" -through [pins_of u_part*/drain_*]
class_worst "tile words into the partitions" -through [pins_of u_part*/tile_*]
class_worst "configuration into the partitions" -through [pins_of {u_part*/cfg_valid u_part*/cfg_write u_part*/cfg_addr* u_part*/cfg_wdata*}]

# Clip condition into the STATUS flag
class_worst "clip condition" -to [pins_of u_register_file.clipped*/D]

# Reset release into the partitions, clock gate enables, and the ring's
# crossings into the core, which are bounded by one core period for setup
class_worst "core reset into the partitions" -through [pins_of u_part*/core_rst_n]
class_worst "clock gate enables" -to [pins_of *u_cell/GATE]
class_checks "ring to core crossings" max -from [all_registers -clock ring_clk] -to [all_registers -clock core_clk]
close $classes
puts "grade paths: $classes_file"
