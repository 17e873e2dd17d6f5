# Power of one level by leaf instance, with the clock-pin share of its registers and clock gates

set design $::env(DESIGN)
set out_file $::env(OUT)
set out_dir [file dirname $out_file]
file mkdir $out_dir

foreach name {NETLIST STDCELL_LIB SPEF SDC ACTIVITY} {
  if {![file readable $::env($name)]} {
    error "$name: $::env($name) is missing"
  }
}
foreach file $::env(MACRO_LIBS) {
  if {![file readable $file]} {
    error "MACRO_LIBS: $file is missing"
  }
}

# Macro libraries without their clock-to-output arcs
# The timer carries an activity across a clock-to-output arc only for cells
# with a flip-flop model. SRAMs and the partition view have none, so their
# outputs and everything behind them would be left with no activity. Their
# copies drop those arcs, which makes the outputs start points that take
# their activity from the workload.
proc group_end {text open} {
  set depth 1
  set at [expr {$open + 1}]
  while {$depth > 0} {
    set next_open [string first "\{" $text $at]
    set next_close [string first "\}" $text $at]
    if {$next_close < 0} {
      error "unbalanced braces after character $open"
    }
    if {$next_open >= 0 && $next_open < $next_close} {
      incr depth
      set at [expr {$next_open + 1}]
    } else {
      incr depth -1
      set at [expr {$next_close + 1}]
    }
  }
  return [expr {$at - 1}]
}

proc without_output_arcs {source target} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set kept {}
  set from 0
  set dropped 0
  foreach match [regexp -all -inline -indices {timing\s*\(\s*\)\s*\{} $text] {
    lassign $match start open_end
    if {$start < $from} {
      continue
    }
    set close [group_end $text $open_end]
    if {[regexp {timing_type\s*:\s*"?(rising|falling)_edge"?\s*;} [string range $text $start $close]]} {
      append kept [string range $text $from [expr {$start - 1}]]
      set from [expr {$close + 1}]
      incr dropped
    }
  }
  append kept [string range $text $from end]
  set channel [open $target w]
  puts -nonewline $channel $kept
  close $channel
  set cells [lmap {all name} [regexp -all -inline {\ycell\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {set name}]
  return [list $dropped $cells]
}

read_liberty $::env(STDCELL_LIB)
set macro_cells {}
set libraries [list $::env(STDCELL_LIB)]
foreach file $::env(MACRO_LIBS) {
  set copy $out_dir/[file rootname [file tail $file]]_no_output_arcs.lib
  lassign [without_output_arcs $file $copy] dropped cells
  if {!$dropped} {
    error "$file has no clock-to-output arc"
  }
  read_liberty $copy
  lappend macro_cells {*}$cells
  lappend libraries $file
}

# Netlist and parasitics
read_verilog $::env(NETLIST)
link_design $design

proc spef_design {file} {
  set spef [open $file]
  set name ""
  for {set line 0} {$line < 40 && [gets $spef text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> name]} {
      break
    }
  }
  close $spef
  return $name
}
set spef_name [spef_design $::env(SPEF)]
if {$spef_name ne $design} {
  error "$::env(SPEF) is the SPEF of '$spef_name', expected $design"
}

proc logged_warnings {file} {
  set log [open $file]
  set warnings [lsearch -all -inline -regexp [split [read $log] \n] {^(Warning|Error)}]
  close $log
  return $warnings
}
log_begin $out_dir/spef.log
read_spef $::env(SPEF)
log_end
set spef_warnings [logged_warnings $out_dir/spef.log]

# Functional constraints with the built tree
set ::clock_tree_built 1
log_begin $out_dir/sdc.log
read_sdc $::env(SDC)
log_end
set sdc_warnings [logged_warnings $out_dir/sdc.log]
set_propagated_clock [all_clocks]

# Workload activity, sourced as the run wrote it
namespace eval ::so {}
if {[catch {source $::env(ACTIVITY)} message]} {
  error "the activity file $::env(ACTIVITY) could not be read: $message"
}
if {![array exists ::so::activity] || ![array size ::so::activity]} {
  error "$::env(ACTIVITY) sets no activity"
}

# Pins against the activity file
# A pin counts once it has a net and a Liberty port. Its activity is applied
# if the timer took it from the file, from the clock or from a constant.
set pins 0
set without_entry {}
set not_applied {}
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "internal" || [get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} {
      lappend without_entry [get_full_name $pin]
    }
    if {[lindex [get_property $pin activity] 2] ni {user clock constant}} {
      lappend not_applied [get_full_name $pin]
    }
  }
}

set out [open $out_file w]
puts $out "design\t$design"
puts $out "input\tnetlist\t$::env(NETLIST)"
foreach file $libraries {
  puts $out "input\tliberty\t$file"
}
puts $out "input\tspef\t$::env(SPEF)"
puts $out "input\tsdc\t$::env(SDC)"
puts $out "input\tactivity\t$::env(ACTIVITY)"
puts $out "check\tspef_warnings\t[llength $spef_warnings]"
puts $out "check\tsdc_warnings\t[llength $sdc_warnings]"
puts $out "check\tactivity_entries\t[array size ::so::activity]"
puts $out "check\tpins\t$pins"
puts $out "check\tpins_without_entry\t[llength $without_entry]"
puts $out "check\tpins_not_applied\t[llength $not_applied]"
foreach line [lrange $spef_warnings 0 9] {
  puts $out "missed\tspef\t$line"
}
foreach line [lrange $sdc_warnings 0 9] {
  puts $out "missed\tsdc\t$line"
}
foreach name [lrange $without_entry 0 19] {
  puts $out "missed\tentry\t$name"
}
foreach name [lrange $not_applied 0 19] {
  puts $out "missed\tactivity\t$name"
}

# Totals by the timer's own groups
with_output_to_variable power_report {report_power -digits 6}
set groups 0
set group_line {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)}
foreach line [split $power_report \n] {
  if {[regexp $group_line $line -> group internal switching leakage total]} {
    puts $out "group\t$group\t$internal\t$switching\t$leakage\t$total"
    incr groups
  }
}
if {$groups != 6} {
  error "could not read the power report:\n$power_report"
}

# Kind of each leaf instance
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
proc kind {inst} {
  global registers macro_cells
  set cell [get_property $inst ref_name]
  if {[get_property $inst is_memory]} {
    return memory
  }
  if {$cell in $macro_cells} {
    return block
  }
  if {[get_property $inst is_clock_gate]} {
    return gate
  }
  if {[dict exists $registers [get_full_name $inst]]} {
    return register
  }
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if {[llength $outputs]} {
    set clock 1
    foreach pin $outputs {
      if {![sta::is_clock $pin]} {
        set clock 0
        break
      }
    }
    if {$clock} {
      return clock
    }
  }
  return logic
}

# Power by instance
set scene [sta::cmd_scene]
set count 0
set held_cells {}
foreach inst [sta::network_leaf_instances] {
  set kind [kind $inst]
  if {$kind in {register gate}} {
    lappend held_cells $inst
  }
  puts $out [join [list instance [get_full_name $inst] [get_property $inst ref_name] $kind \
                     {*}[sta::instance_power $inst $scene]] \t]
  incr count
}

# Connectivity
foreach net [get_nets *] {
  set drivers {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    switch [get_property $pin direction] {
      output { lappend drivers [get_full_name $pin] }
      input { lappend loads [get_full_name $pin] }
      bidirect { lappend drivers [get_full_name $pin]; lappend loads [get_full_name $pin] }
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers port:[get_full_name $port]
    } else {
      lappend loads port:[get_full_name $port]
    }
  }
  puts $out [join [list net [get_full_name $net] [join $drivers " "] [join $loads " "]] \t]
}

# Clock-pin share
# Every pin of the registers and clock gates that the clock does not reach
# is held still, keeping its duty, so that the state-dependent clock-pin
# tables still see the workload's values. What the cell then draws is its
# clock pin's cost. Every duty is read before the first pin is held, because
# each change makes the next read propagate all activities again.
set duties {}
foreach inst $held_cells {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "internal" || [sta::is_clock $pin]} {
      continue
    }
    lappend duties $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $duties {
  set_power_activity -pins $pin -activity 0 -duty $duty
}
puts $out "check\theld_pins\t[expr {[llength $duties] / 2}]"
foreach inst $held_cells {
  puts $out [join [list held [get_full_name $inst] {*}[sta::instance_power $inst $scene]] \t]
}

puts $out "end\t$count"
close $out
puts "power breakdown of $design: $count instances, [llength $held_cells] registers and clock gates"
