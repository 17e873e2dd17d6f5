# Clock tracing shared by the stitching and clock tree stages

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Whether a clock gate stands between a clock pin and its port
proc behind_clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Mean arrival at the registers of one clock port, clock gates left out,
# optionally of those between two heights (um) alone
proc register_mean {block clock_port {y_range {}}} {
  set dbu [$block getDbUnitsPerMicron]
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential] || [string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    if {[llength $y_range]} {
      set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
      if {$y < [lindex $y_range 0] || $y >= [lindex $y_range 1]} {
        continue
      }
    }
    if {[clock_port $clock_pin] ne $clock_port} {
      continue
    }
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no registers on $clock_port"
  }
  return [expr {$total / $count}]
}

# Buffer of the clock network at a place, between two nets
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

# Clock regions
# The sinks inside a region's box leave the port net for a net of their own,
# driven by a root and a head buffer at a given place, before the tree is
# built. The builder grows a subtree below each head and balances it against
# the rest. A chain of delay stages between root and head can move the
# region's mean later, and changing it touches only the short nets there.
# Each entry of regions is: name, box {x0 y0 x1 y1} and root place {x y}, um.
proc make_clock_regions {block port_net regions master} {
  set dbu [$block getDbUnitsPerMicron]
  set roots {}
  foreach {name box place} $regions {
    lassign $box x0 y0 x1 y1
    set net [clock_net $block clock_${name}]
    set moved 0
    foreach iterm [$port_net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $iterm disconnect
        $iterm connect $net
        incr moved
      }
    }
    set entry [clock_net $block clock_${name}_entry]
    set root [place_buffer $block $master clock_${name}_root {*}$place $port_net $entry]
    lassign $place x y
    place_buffer $block $master clock_${name}_head [expr {$x + 6.0}] $y $entry $net
    puts "clock region $name: $moved sinks below clock_${name}_root and clock_${name}_head"
    lappend roots $name $root $box
  }
  return $roots
}

# Register mean of the sinks in a box
proc region_mean {block clock_port box} {
  lassign $box x0 y0 x1 y1
  set dbu [$block getDbUnitsPerMicron]
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential] || [string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
      continue
    }
    if {[clock_port $clock_pin] ne $clock_port} {
      continue
    }
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no registers of $clock_port in the box $box"
  }
  return [expr {$total / $count}]
}

# Delay stages before a chain's loads
# A chain is named by its prefix. Stages are buffers PREFIX_N_buffer driving
# nets PREFIX_N; stage 0 takes the chain's input net, and the loads hang on
# the last stage. Adding a stage puts it after the last one, beside it;
# removing one takes the last away.
proc chain_stages {block prefix} {
  set count 0
  while {[$block findInst ${prefix}_${count}_buffer] ne "NULL"} {
    incr count
  }
  return $count
}

proc add_chain_stage {block prefix input_net loads master x y} {
  set count [chain_stages $block $prefix]
  if {$count > 0} {
    set last [$block findInst ${prefix}_[expr {$count - 1}]_buffer]
    set input_net [[$last findITerm X] getNet]
    set loads {}
    foreach iterm [$input_net getITerms] {
      if {[$iterm getInst] ne $last} {
        lappend loads $iterm
      }
    }
    lassign [$last getLocation] last_x last_y
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$last_x / double($dbu) + 6.0}]
    set y [expr {$last_y / double($dbu)}]
  }
  set net [clock_net $block ${prefix}_$count]
  set buffer [place_buffer $block $master ${prefix}_${count}_buffer $x $y $input_net $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::clock_touched_nets $input_net $net
  return $buffer
}

proc remove_chain_stage {block prefix} {
  set count [chain_stages $block $prefix]
  if {$count == 0} {
    return 0
  }
  set buffer [$block findInst ${prefix}_[expr {$count - 1}]_buffer]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  lappend ::clock_touched_nets $input_net
  return 1
}

# Chains to a target mean
# Each group is: name, box, chain prefix, chain input net, first loads and
# the place of the first stage. A group whose register mean lies more than
# 0.6 of a step from the target gains or loses stages, one at a time, with the
# timing refreshed by the script in refresh after each. Target "latest" takes
# the latest group's mean as it stands.
proc clock_group_means {block clock_port groups} {
  set means {}
  foreach {name box prefix input_net loads place} $groups {
    lappend means $name [format %.3f [region_mean $block $clock_port $box]]
  }
  return $means
}

proc balance_clock_groups {block clock_port groups target step master limit refresh} {
  uplevel #0 $refresh
  puts "clock balance: means [clock_group_means $block $clock_port $groups]"
  if {$target eq "latest"} {
    set target 0.0
    foreach {name box prefix input_net loads place} $groups {
      set target [expr {max($target, [region_mean $block $clock_port $box])}]
    }
  }
  set changes 0
  foreach {name box prefix input_net loads place} $groups {
    for {set round 0} {1} {incr round} {
      set mean [region_mean $block $clock_port $box]
      set stages [chain_stages $block $prefix]
      puts [format "clock balance: %s, %d stages, register mean %.3f ns, target %.3f ns" $name $stages $mean $target]
      if {$mean < $target - 0.6 * $step && $stages < $limit} {
        add_chain_stage $block $prefix $input_net $loads $master {*}$place
      } elseif {$mean > $target + 0.6 * $step && $stages > 0} {
        remove_chain_stage $block $prefix
      } else {
        break
      }
      incr changes
      if {$round == 2 * $limit} {
        error "clock balance: $name does not settle"
      }
      uplevel #0 $refresh
      puts "clock balance: means [clock_group_means $block $clock_port $groups]"
    }
  }
  return $changes
}

# Latency of the partition, from the file that its slow view's session wrote
proc read_partition_latency {file} {
  set channel [open $file]
  set latency ""
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "register_mean_ns"} {
      set latency [lindex $line 1]
    }
  }
  close $channel
  if {![string is double -strict $latency]} {
    error "no register_mean_ns in $file"
  }
  return $latency
}

# Stages a chain should have to bring its group to the target, with one
# stage taken as step ns
proc chain_plan {block clock_port groups target step limit} {
  set plan {}
  foreach {name box prefix input_net loads place} $groups {
    set mean [region_mean $block $clock_port $box]
    set stages [chain_stages $block $prefix]
    set wanted $stages
    if {abs($target - $mean) > 0.6 * $step} {
      set wanted [expr {min($limit, max(0, $stages + round(($target - $mean) / $step)))}]
    }
    lappend plan $name [list $mean $stages $wanted]
  }
  return $plan
}

proc set_chain_length {block prefix input_net loads master place wanted} {
  while {[chain_stages $block $prefix] < $wanted} {
    add_chain_stage $block $prefix $input_net $loads $master {*}$place
  }
  while {[chain_stages $block $prefix] > $wanted} {
    remove_chain_stage $block $prefix
  }
}

# Group of a clock region, whose chain stands between its root and its head
proc root_chain_group {block name box} {
  set root [$block findInst clock_${name}_root]
  set head [$block findInst clock_${name}_head]
  if {$root eq "NULL" || $head eq "NULL"} {
    error "no clock_${name}_root or clock_${name}_head in the database"
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [$root getLocation] x y
  return [list $name $box clock_${name}_delay [[$root findITerm X] getNet] [list [$head findITerm A]] \
    [list [expr {$x / double($dbu) + 6.0}] [expr {$y / double($dbu) + 4.0}]]]
}

# SRAM clock taps on the routed layout
# Each early SRAM clock buffer is moved to the tree net whose arrival, with
# the buffer's measured delay and a wire estimate added, comes nearest its
# target, where that is nearer than the tap it has by more than 20 ps. Taps
# farther than reach (um) are not taken, nor the nets of the region roots and
# chains, whose loads would move the bands' means, unless sram_tap_chain_nets
# allows the chain stages and heads or sram_tap_root_nets the roots and
# heads, nor a net behind a clock gate, which would stop the SRAM's clock with
# the gate, nor a net at the fanout limit. A buffer fed by its band's SRAM
# repeater keeps that tap. Where no tap comes
# nearer, the buffer takes the master of sram_clock_buffer and
# sram_clock_slower that comes nearest. Each buffer's best tap and master
# so far are kept, and a buffer that came out worse goes back to them: after
# the first return it only changes master, after the second it stays.
# Whoever moves the tree's arrivals otherwise must clear that memory
# (forget_sram_taps). The targets are given by clock port. Each plan entry is
# {buffer arrival target net guess master}, with net and master empty where
# they stay.
set ::sram_tap_best {}
set ::sram_tap_reverted {}

# A tap on a net that already drives the fanout limit would break it: at
# 6.0 ns one SRAM tap took a band's first tree buffer to nine sinks.
proc tap_has_room {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
    }
  }
  expr {$loads < 8}
}

# Region roots and heads as SRAM clock taps, where the level's settings
# allow them. Both are strong buffers, so a tap's long wire moves their
# region's registers far less than it moves a chain stage.
proc sram_tap_roots {} {
  expr {[info exists ::sram_tap_root_nets] && $::sram_tap_root_nets}
}

proc sram_tap_plan {block targets tolerance wire_cost reach} {
  global sram_clock_buffer sram_clock_slower sram_tap_weak_drivers sram_tap_chain_nets
  set masters [concat $sram_clock_buffer $sram_clock_slower]
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set chain [expr {($sram_tap_chain_nets && ([string match clock_*_delay_*_buffer $name] || [string match clock_*_head $name]))
                     || ([sram_tap_roots] && ([string match clock_*_root $name] || [string match clock_*_head $name]))}]
    if {![string match clkbuf* $name] && !$chain} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ([string match clock_* [[$output getNet] getName]] && !$chain)
        || [behind_clock_gate $output]} {
      continue
    }

    # A weak driver only on a leaf: above further clock buffers or gates it
    # would carry the SRAM buffer's load down to every register below. At the
    # top a tap on a buf_1 net above a branch put its registers up to 0.3 ns
    # after the mean.
    if {[[$inst getMaster] getName] in $sram_tap_weak_drivers} {
      set leaf 1
      foreach load [[$output getNet] getITerms] {
        set load_name [[$load getInst] getName]
        if {[$load isInputSignal] && [$load getInst] ne $inst && ([string match clkbuf* $load_name]
            || [string match clock_* $load_name] || [[$load getInst] findITerm GCLK] ne "NULL")} {
          set leaf 0
          break
        }
      }
      if {!$leaf} {
        continue
      }
    }
    if {![tap_has_room [$output getNet]]} {
      continue
    }
    lappend drivers [list [clock_port [$inst findITerm A]] [$output getNet] \
      [get_property [get_pins $name/X] arrival_max_rise] {*}[$inst getLocation]]
  }
  set plan {}
  foreach buffer [$block getInsts] {
    set name [$buffer getName]
    if {![string match early_clkbuf_* $name]} {
      continue
    }
    set clock_port [clock_port [$buffer findITerm A]]
    set target [dict get $targets $clock_port]
    set arrival [get_property [get_pins $name/X] arrival_max_rise]
    set delay [expr {$arrival - [get_property [get_pins $name/A] arrival_max_rise]}]
    lassign [$buffer getLocation] x y
    set error [expr {abs($arrival - $target)}]
    set current [[$buffer findITerm A] getNet]
    set master [[$buffer getMaster] getName]

    # Back to the best state where the last change made things worse
    set same_state 0
    if {[dict exists $::sram_tap_best $name]} {
      lassign [dict get $::sram_tap_best $name] best_net best_master best_state_error
      set same_state [expr {$best_net eq [$current getName] && $best_master eq $master}]
      if {!$same_state && $error > $best_state_error + 0.01 && [$block findNet $best_net] ne "NULL"} {
        set back_net [expr {$best_net eq [$current getName] ? "" : [$block findNet $best_net]}]
        set back_master [expr {$best_master eq $master ? "" : $best_master}]
        lappend plan [list $buffer $arrival $target $back_net $best_state_error $back_master]
        # The plan is made more than once a round: count each bad state once
        set state [list [$current getName] $master]
        if {![dict exists $::sram_tap_reverted $name] || $state ni [dict get $::sram_tap_reverted $name]} {
          dict lappend ::sram_tap_reverted $name $state
        }
        continue
      }
    }
    if {$same_state || ![dict exists $::sram_tap_best $name] || $error < [lindex [dict get $::sram_tap_best $name] 2]} {
      dict set ::sram_tap_best $name [list [$current getName] $master $error]
    }
    set frozen [expr {[dict exists $::sram_tap_reverted $name] ? [llength [dict get $::sram_tap_reverted $name]] : 0}]

    # A buffer fed by its band's SRAM repeater keeps its tap: only its master moves.
    set driver_iterm [$current getFirstOutput]
    if {$driver_iterm ne "NULL" && [string match clock_*_sram_repeater [[$driver_iterm getInst] getName]]} {
      set frozen [expr {max($frozen, 1)}]
    }
    if {$frozen >= 2 || $error <= $tolerance} {
      lappend plan [list $buffer $arrival $target "" $error ""]
      continue
    }

    set best ""
    set best_error $error
    foreach driver [expr {$frozen ? {} : $drivers}] {
      lassign $driver port net driver_arrival driver_x driver_y
      if {$port ne $clock_port || $net eq $current} {
        continue
      }
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      if {$distance > $reach} {
        continue
      }
      set guess [expr {abs($driver_arrival + $distance * $wire_cost + $delay - $target)}]
      if {$guess < $best_error - 0.02} {
        set best $net
        set best_error $guess
      }
    }

    # No nearer tap: the master that comes nearest, each timed in place on
    # the extracted wires, if it gains over 20 ps
    set new_master ""
    if {$best eq ""} {
      set master_error $error
      set kept [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      foreach candidate $masters {
        if {$candidate eq $master} {
          continue
        }
        $buffer swapMaster [[ord::get_db] findMaster $candidate]
        set candidate_error [expr {abs([get_property [get_pins $name/X] arrival_max_rise] - $target)}]
        if {$candidate_error < $master_error - 0.02} {
          set new_master $candidate
          set master_error $candidate_error
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster $master]
      $buffer setDoNotTouch $kept
      if {$new_master ne ""} {
        set best_error $master_error
      }
    }
    lappend plan [list $buffer $arrival $target $best $best_error $new_master]
  }
  return $plan
}

# A root's output net is dont_touch, so a tap on it is joined with the mark
# lifted for the moment of the connection.
proc connect_clock_tap {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc forget_sram_taps {} {
  set ::sram_tap_best {}
  set ::sram_tap_reverted {}
}

proc apply_sram_taps {plan} {
  set changes 0
  foreach entry $plan {
    lassign $entry buffer arrival target net guess master
    if {$net ne ""} {
      set input [$buffer findITerm A]
      $input disconnect
      connect_clock_tap $input $net
    }
    if {$master ne ""} {
      $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    if {$net ne "" || $master ne ""} {
      incr changes
    }
  }
  return $changes
}

# Registers behind a clock gate, through the clock buffers below it
proc gated_register_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
        lappend pins [$inst getName]/CLK
        continue
      }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc gated_register_mean {gate} {
  set arrivals [lmap pin [gated_register_pins $gate] {
    get_property [get_pins [string map {[ \\[ ] \\]} $pin]] arrival_max_rise
  }]
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Delay cells ahead of early clock gates
# A clock gate's own subtree is balanced only coarsely against the band, and
# at the top the register file's gated registers came 0.5 ns early. Each gate
# whose registers' mean lies more than tolerance (ns) before the target gets
# the delay cell ahead of its clock pin that brings that mean nearest the
# target, each candidate timed in place, or loses the one it has where that
# comes nearer. Only the gates of the given clock port are set, and none on a
# dont_touch net (the band roots and chains). Returns a list
# of {gate mean target master}, master "none" for a removal, for the gates
# that change.
proc gate_delay_plan {block clock target tolerance masters} {
  set plan {}
  foreach gate [$block getInsts] {
    if {![string match *lgcp* [[$gate getMaster] getName]] || [clock_port [$gate findITerm CLK]] ne $clock} {
      continue
    }
    set mean [gated_register_mean $gate]
    if {$mean eq ""} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    if {[[$clock_pin getNet] isDoNotTouch]} {
      continue
    }
    set delay_cell ""
    set driver [[$clock_pin getNet] getName]
    if {[string match clock_gate_delay_* $driver]} {
      set delay_cell [$block findInst [string range $driver 0 end-4]]
    }
    if {abs($mean - $target) <= $tolerance} {
      continue
    }
    if {$delay_cell eq ""} {
      if {$mean > $target} {
        continue
      }
      set delay_cell [insert_gate_delay $block $gate [lindex $masters 0]]
      set inserted 1
    } else {
      set inserted 0
    }

    # Each master in place, and none
    set current [[$delay_cell getMaster] getName]
    set best [expr {$inserted ? "none" : $current}]
    set best_error [expr {abs($mean - $target)}]
    $delay_cell setDoNotTouch 0
    foreach master $masters {
      $delay_cell swapMaster [[ord::get_db] findMaster $master]
      set error [expr {abs([gated_register_mean $gate] - $target)}]
      if {$error < $best_error - 0.02} {
        set best $master
        set best_error $error
      }
    }
    if {$inserted} {
      remove_gate_delay $block $gate
    } else {
      $delay_cell swapMaster [[ord::get_db] findMaster $current]
      if {!$inserted} {
        # Without the cell
        set error [expr {abs($mean - $target - [gate_delay_of $delay_cell])}]
        if {$error < $best_error - 0.02} {
          set best none
          set best_error $error
        }
      }
      $delay_cell setDoNotTouch 1
    }
    if {$best ne $current && !($inserted && $best eq "none")} {
      lappend plan [list $gate $mean $target $best $best_error]
    }
    set tried 1
  }

  # The trials left the tap nets on estimated wires: read the extraction again
  global spef_file
  if {[info exists tried] && [info exists spef_file] && [file exists $spef_file]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef_file
    }
  }
  return $plan
}

proc gate_delay_of {cell} {
  expr {[get_property [get_pins [$cell getName]/X] arrival_max_rise] - [get_property [get_pins [$cell getName]/A] arrival_max_rise]}
}

proc insert_gate_delay {block gate master} {
  set name clock_gate_delay_[string map {\\ {} . _ / _ [ _ ] _} [$gate getName]]
  set clock_pin [$gate findITerm CLK]
  set tap [$clock_pin getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $clock_pin disconnect
  [$cell findITerm A] connect $tap
  [$cell findITerm X] connect $net
  $clock_pin connect $net
  $cell setLocation {*}[$gate getLocation]
  $cell setPlacementStatus PLACED
  return $cell
}

proc remove_gate_delay {block gate} {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set cell [$block findInst [string range [$net getName] 0 end-4]]
  set tap [[$cell findITerm A] getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $clock_pin connect $tap
}

proc apply_gate_delays {block plan} {
  foreach entry $plan {
    lassign $entry gate mean target master
    set net [[$gate findITerm CLK] getNet]
    set has_cell [string match clock_gate_delay_* [$net getName]]
    if {$master eq "none"} {
      remove_gate_delay $block $gate
    } elseif {$has_cell} {
      set cell [$block findInst [string range [$net getName] 0 end-4]]
      $cell setDoNotTouch 0
      $cell swapMaster [[ord::get_db] findMaster $master]
      $cell setDoNotTouch 1
    } else {
      set cell [insert_gate_delay $block $gate $master]
      $cell setDoNotTouch 1
    }
  }
  return [llength $plan]
}
