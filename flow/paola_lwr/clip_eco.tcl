# Release 1.2: STATUS.CLIPPED in metal only, on release 1.1's finished top
#
# Builds the patched register file's new flop and its logic from spare
# cells, with no cell added, removed, resized or moved, and routes only the
# changed nets and the tie nets of the spares used (specification, section
# "Release 1.2: the CLIPPED status bit").

source $::env(FLOW_DIR)/spare_procs.tcl
source $::env(CLIP_TAPS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
set max_loads 8
set leaf_reach 100.0

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Registers by their RTL names, as synthesis wrote them
proc find_register {rtl_name} {
  global block
  set prefix "[regsub -all {([][])} $rtl_name {\\\1}]\$"
  set found {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "clip_eco: [llength $found] registers named $rtl_name"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "clip_eco: [$inst getName] has no output"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A net of the signal that can take one more load: the net itself, or the
# nearest copy behind its buffers
proc net_with_room {net x y} {
  global max_loads
  set best ""
  set best_distance ""
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue candidate]
    if {[load_count $candidate] < $max_loads} {
      lassign [center [net_driver $candidate]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [output_net [$iterm getInst]]
      }
    }
  }
  if {$best eq ""} {
    error "clip_eco: no copy of [$net getName] has fewer than $max_loads loads"
  }
  return $best
}

# Spare cells, each with all inputs on its cluster's tie nets
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)_(\d+)$} [$inst getName] -> cluster kind index] && $kind ne "tielo"} {
    dict lappend spares $kind $inst
  }
}
set used {}

proc take_spare {kind x y} {
  global spares used
  set best ""
  set best_distance ""
  foreach inst [dict get $spares $kind] {
    if {[lsearch -exact $used $inst] >= 0} {
      continue
    }
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clip_eco: no spare $kind left"
  }
  lappend used $best
  return $best
}

# Signals of the change: existing nets and their places
set pair_valid [find_register u_drain_sum.pair_valid]
set top_pending [find_register u_register_file.top_pending]
set top_select [find_register u_register_file.top_select]
set cfg_write [find_register u_register_file.cfg_write]
set read_data_3 [find_register {u_register_file.read_data[3]}]
for {set bit 0} {$bit < 8} {incr bit} {
  set address($bit) [find_register "u_register_file.cfg_addr\[$bit\]"]
}
set signal_net [dict create]
set signal_place [dict create]
foreach {signal inst} [list pair_valid $pair_valid top_pending $top_pending top_select $top_select cfg_write $cfg_write] {
  dict set signal_net $signal [[$inst findITerm Q] getNet]
  dict set signal_place $signal [center $inst]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set signal_net a$bit [[$address($bit) findITerm Q] getNet]
  dict set signal_place a$bit [center $address($bit)]
}
foreach tap $clip_taps {
  lassign $tap bin name polarity
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clip_eco: no net $name for bin $bin"
  }
  dict set signal_net clip$bin $net
  dict set signal_place clip$bin [center [net_driver $net]]
  set clip_polarity($bin) $polarity
}
set old_data [[$read_data_3 findITerm D] getNet]
dict set signal_net old_data $old_data
dict set signal_place old_data [center $read_data_3]

# The logic, gate by gate: name, spare kind, input pins and signals, output
# signal, and the signals to stand near (by default its inputs). Each gate
# takes the free spare nearest to the mean place of those signals' drivers.
# The decode's last gates, the flop's data gates and the read mux stand in
# the south band, by the address registers, the flop and read_data[3].
set gates {}
for {set bin 0} {$bin < 8} {incr bin} {
  if {$clip_polarity($bin)} {
    lappend gates [list clip${bin}_invert inv_1 [list A clip$bin] clip${bin}_n]
  } else {
    dict set signal_net clip${bin}_n [dict get $signal_net clip$bin]
    dict set signal_place clip${bin}_n [dict get $signal_place clip$bin]
  }
}
lappend gates \
  {clip01 nand2_1 {A clip0_n B clip1_n} clip01} \
  {clip23 nand2_1 {A clip2_n B clip3_n} clip23} \
  {clip45 nand2_1 {A clip4_n B clip5_n} clip45} \
  {clip67 nand2_1 {A clip6_n B clip7_n} clip67} \
  {none0123 nor2_1 {A clip01 B clip23} none0123} \
  {none4567 nor2_1 {A clip45 B clip67} none4567} \
  {clip_any nand2_1 {A none0123 B none4567} clip_any} \
  {top_access nand2_1 {A top_pending B top_select} top_access_n} \
  {write_invert inv_1 {A cfg_write} cfg_write_n} \
  {top_read nor2_1 {A top_access_n B cfg_write} top_read} \
  {top_write nor2_1 {A top_access_n B cfg_write_n} top_write} \
  {top_read_drive buf_8 {A top_read} top_read_south} \
  {top_write_drive buf_8 {A top_write} top_write_south} \
  {address1_invert inv_1 {A a1} a1_n} \
  {address76 nor2_1 {A a7 B a6} zero76} \
  {address54 nor2_1 {A a5 B a4} zero54} \
  {address32 nor2_1 {A a3 B a2} zero32} \
  {address10 nor2_1 {A a0 B a1_n} one10} \
  {address_high nand2_1 {A zero76 B zero54} high_n} \
  {address_low nand2_1 {A zero32 B one10} low_n} \
  {status_address nor2_1 {A high_n B low_n} status_address} \
  {status_read nand2_1 {A status_address B top_read_south} status_read_n status_address} \
  {status_write nand2_1 {A status_address B top_write_south} status_write_n status_address} \
  {next a22oi_1 {A1 pair_valid A2 clip_any B1 clipped B2 status_write_n} clipped_next_n clipped} \
  {next_invert inv_1 {A clipped_next_n} clipped_next clipped} \
  {read_mux mux2_1 {A0 clipped A1 old_data S status_read_n} read_data_3_next old_data}

# The clip condition arrives late in the cycle, so the flop stands among the
# bins' clip nets, and its output makes the long way to read_data[3] from
# the start of the cycle. The two long nets from the north band are driven
# by spare buffers there, near their source.
set xs {}
set ys {}
for {set bin 0} {$bin < 8} {incr bin} {
  lassign [dict get $signal_place clip$bin] x y
  lappend xs $x
  lappend ys $y
}
dict set signal_place clipped [list [expr {[tcl::mathop::+ {*}$xs] / 8}] [expr {[tcl::mathop::+ {*}$ys] / 8}]]
set flop [take_spare dfrbpq_1 {*}[dict get $signal_place clipped]]
dict set signal_place clipped [center $flop]

set new_nets {}
set tapped_nets {}
set tie_nets {}
set cell_of [dict create]

# A used spare leaves dont_touch and its tie net
proc free_spare {inst} {
  global tie_nets
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      $net setDoNotTouch 0
      lappend tie_nets $net
      $iterm disconnect
    }
  }
}

foreach gate $gates {
  lassign $gate name kind pins output anchors
  if {$anchors eq ""} {
    set anchors [dict values $pins]
  }
  set xs {}
  set ys {}
  foreach signal $anchors {
    lassign [dict get $signal_place $signal] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set inst [take_spare $kind $x $y]
  dict set cell_of $name $inst
  dict set signal_place $output [center $inst]
  free_spare $inst
  set net [odb::dbNet_create $block clip_eco_$output]
  lappend new_nets $net
  dict set signal_net $output $net
  [$inst findITerm [expr {$kind in {mux2_1 buf_8} ? "X" : "Y"}]] connect $net
}

# Inputs, now that every output net exists; a tapped existing net takes the
# copy with room nearest to the gate
dict set signal_net clipped [odb::dbNet_create $block clip_eco_clipped]
lappend new_nets [dict get $signal_net clipped]
foreach gate $gates {
  lassign $gate name kind pins output anchors
  set inst [dict get $cell_of $name]
  lassign [center $inst] x y
  foreach {pin signal} $pins {
    set net [dict get $signal_net $signal]
    if {[lsearch -exact $new_nets $net] < 0} {
      set net [net_with_room $net $x $y]
      lappend tapped_nets $net
    }
    [$inst findITerm $pin] connect $net
  }
}

# read_data[3] takes its data from the mux
[$read_data_3 findITerm D] disconnect
[$read_data_3 findITerm D] connect [dict get $signal_net read_data_3_next]

# The flop: data, output, reset of the core domain, clock from a leaf of
# the register file's ungated core clock
free_spare $flop
[$flop findITerm D] connect [dict get $signal_net clipped_next]
[$flop findITerm Q] connect [dict get $signal_net clipped]
lassign [center $flop] fx fy

set reset_reference [[$top_pending findITerm RESET_B] getNet]
set reset_source [tree_source $reset_reference]
set reset_net ""
set reset_distance ""
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [$pin getNet]
  if {$net eq "NULL" || [load_count $net] >= $max_loads || [tree_source $net] ne $reset_source} {
    continue
  }
  lassign [center $inst] x y
  set distance [expr {abs($x - $fx) + abs($y - $fy)}]
  if {$reset_net eq "" || $distance < $reset_distance} {
    set reset_net $net
    set reset_distance $distance
  }
}
if {$reset_net eq ""} {
  error "clip_eco: no net of the core reset ([lindex $reset_source 0]) has room"
}
[$flop findITerm RESET_B] connect $reset_net
lappend tapped_nets $reset_net
puts [format "clip_eco: reset from %s (source %s), a register %.2f um from the flop" \
  [$reset_net getName] [lindex $reset_source 0] [expr {$reset_distance / double($units)}]]

set clock_source [tree_source [[$top_pending findITerm CLK] getNet]]
set leaf_net ""
set leaf_distance ""
set nearest_leaf ""
set nearest_distance ""
foreach net [$block getNets] {
  set sinks [leaf_sinks $net]
  if {$sinks eq "" || [tree_source $net] ne $clock_source} {
    continue
  }
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$nearest_leaf eq "" || $distance < $nearest_distance} {
      set nearest_leaf $net
      set nearest_distance $distance
    }
    if {[llength $sinks] < $max_loads && ($leaf_net eq "" || $distance < $leaf_distance)} {
      set leaf_net $net
      set leaf_distance $distance
    }
  }
}
if {$leaf_net ne "" && $leaf_distance <= $leaf_reach * $units} {
  puts [format "clip_eco: clock from leaf %s (%d clock pins, a register %.2f um from the flop)" \
    [$leaf_net getName] [llength [leaf_sinks $leaf_net]] [expr {$leaf_distance / double($units)}]]
} else {
  # A spare of the leaf driver's function above the nearest leaf
  set driver [net_driver $nearest_leaf]
  set parent [[$driver findITerm A] getNet]
  if {[load_count $parent] >= $max_loads} {
    error "clip_eco: no leaf with room near the flop, and [$parent getName] above the nearest is full"
  }
  set kind [expr {[string match sg13g2_inv_* [[$driver getMaster] getName]] ? "inv_4" : "buf_8"}]
  set leaf_driver [take_spare $kind $fx $fy]
  free_spare $leaf_driver
  [$leaf_driver findITerm A] connect $parent
  set leaf_net [odb::dbNet_create $block clip_eco_clock]
  $leaf_net setSigType CLOCK
  [$leaf_driver findITerm [expr {$kind eq "inv_4" ? "Y" : "X"}]] connect $leaf_net
  lappend new_nets $leaf_net
  lappend tapped_nets $parent
  puts [format "clip_eco: clock from %s, a new leaf driver on %s above %s (%d loads before)" \
    [$leaf_driver getName] [$parent getName] [$nearest_leaf getName] [expr {[load_count $parent] - 1}]]
}
[$flop findITerm CLK] connect $leaf_net
if {[lsearch -exact $new_nets $leaf_net] < 0} {
  lappend tapped_nets $leaf_net
}

# Spares used, by cluster
set used_names [lsort [lmap inst $used {$inst getName}]]
set handle [open $final_dir/spares_used.txt w]
puts $handle "# Spare cells that release 1.2 uses (written by the ECO stage)"
foreach name $used_names {
  puts $handle $name
}
close $handle
foreach name $used_names {
  regexp {^spare_(\d+)_} $name -> cluster
  dict lappend by_cluster $cluster $name
}
dict for {cluster names} $by_cluster {
  puts "clip_eco: cluster $cluster: [join $names {, }]"
}
puts "clip_eco: [llength $used] spares used"

# Every changed net within the fanout limit
set changed [lsort -unique [concat $new_nets $tapped_nets $tie_nets [list $old_data]]]
foreach net $changed {
  if {[load_count $net] > $max_loads} {
    error "clip_eco: [$net getName] has [load_count $net] loads"
  }
}

# Cells and places before routing
set places {}
foreach inst [$block getInsts] {
  lappend places [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Only the changed nets are routed again
proc wire_um {nets} {
  global units
  set total 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr total [$wire getLength]
    }
  }
  return [expr {$total / double($units)}]
}
set wire_before [wire_um $changed]
global_route -start_incremental
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $out_dir/clip_eco_drc.rpt -droute_end_iter 64
global_connect
puts [format "clip_eco: %d nets routed again, their wire %.1f um before and %.1f um after" \
  [llength $changed] $wire_before [wire_um $changed]]

set after {}
foreach inst [$block getInsts] {
  lappend after [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {$after ne $places} {
  error "clip_eco: the cells or their places changed"
}
puts "clip_eco: [llength $after] cells, none added, removed, resized or moved"

set handle [open $final_dir/changed_nets.txt w]
puts $handle "# Nets that release 1.2 routes again (written by the ECO stage)"
foreach net $changed {
  puts $handle [$net getName]
}
close $handle

# Antennas, by the open tool's check of the routed DEF. A new diode would
# change the base layers, so a violation stops the stage.
set antenna_def $out_dir/clip_eco_antenna.def
set antenna_report $out_dir/clip_eco_antenna.rpt
write_def $antenna_def
file delete $antenna_report
exec env LEVEL=$::env(LEVEL) DEF=$antenna_def REPORT=$antenna_report FLOW_DIR=$::env(FLOW_DIR) \
  PARTITION_VIEWS=$::env(PARTITION_VIEWS) $::env(ANTENNA_CHECKER) -no_splash -exit $::env(FLOW_DIR)/antenna_check.tcl \
  > $out_dir/clip_eco_antenna.log 2>@1
if {![file exists $antenna_report]} {
  error "clip_eco: the antenna check wrote no report, see $out_dir/clip_eco_antenna.log"
}
set violations {}
set channel [open $antenna_report]
set net ""
while {[gets $channel line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} {
  } elseif {[string match *(VIOLATED)* $line] && $net ne ""} {
    lappend violations $net
  }
}
close $channel
set violations [lsort -unique $violations]
if {[llength $violations]} {
  error "clip_eco: antenna violations on [join $violations {, }]"
}
puts "clip_eco: no antenna violation by the open tool's check"

# Layout views of release 1.2
write_def $final_dir/$level.def
write_verilog -remove_cells $fill_cells $final_dir/$level.v
write_gds -tech $lyt_file -cells $gds_files -allow_empty $gds_allow_empty $final_dir/$level.gds

# Slow-corner timing with the SDC's own margins
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/clocked.tcl
set_signoff_aim -off
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $final_dir/$level.spef
puts [format "clip_eco: slow corner, worst setup slack %.3f ns" [sta::worst_slack -max]]
report_checks -path_delay max -to [get_pins [$flop getName]/D] -format full_clock_expanded
report_checks -path_delay max -to [get_pins [$read_data_3 getName]/D] -format full_clock_expanded
report_checks -path_delay max -through [get_pins [[dict get $cell_of status_write] getName]/Y]
