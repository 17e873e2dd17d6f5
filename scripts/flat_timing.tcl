# Flat timing of paola_lwr with the four partitions read from their own netlist and SPEF, one mode and corner

set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set run ${mode}_$corner
set partitions $::env(PARTITIONS)
file mkdir $out_dir

foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "$name: $::env($name) is missing"
  }
}

# Libraries of the corner
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corner_suffixes {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_suffixes $corner] stdcell_suffix sram_suffix
read_liberty $platform_lib/sg13g2_stdcell_$stdcell_suffix.lib
foreach master $sram_masters {
  read_liberty $sram_lib/${master}_$sram_suffix.lib
}

# Netlists, partition first
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design paola_lwr

foreach part $partitions {
  set cell [get_cells -quiet $part]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "render_part"} {
    error "the top netlist has no render_part instance $part"
  }
}
set found [llength [get_cells -filter "ref_name == render_part" *]]
if {$found != [llength $partitions]} {
  error "the top netlist holds $found render_part instances, expected [llength $partitions]"
}

# Parasitics
# A SPEF for the wrong level would leave most nets unannotated without an
# error, so the design name in its header is checked first.
proc spef_design {file} {
  set spef [open $file]
  set design ""
  for {set line 0} {$line < 40 && [gets $spef text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> design]} {
      break
    }
  }
  close $spef
  return $design
}
foreach {file level} [list $::env(TOP_SPEF) paola_lwr $::env(PART_SPEF) render_part] {
  set design [spef_design $file]
  if {$design ne $level} {
    error "$file is the SPEF of '$design', expected $level"
  }
}

set spef_log $out_dir/$run.spef.log
log_begin $spef_log
read_spef $::env(TOP_SPEF)
foreach part $partitions {
  read_spef -path $part $::env(PART_SPEF)
}
log_end
proc logged_warnings {file} {
  set log [open $file]
  set warnings [lsearch -all -inline -regexp [split [read $log] \n] {^(Warning|Error)}]
  close $log
  return $warnings
}
set spef_warnings [logged_warnings $spef_log]

# Drivers of nets without parasitics, leaving out nets that nothing loads
# (unused SRAM outputs have a net but no wire), and drivers of partly read nets
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unloaded 0
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> declared_unannotated]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> declared_partial]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    if {$section ne "unannotated"} {
      error "unexpected line in the parasitic annotation report: '$line'"
    }
    # A port's net carries the port's name.
    set net ""
    set loads 1
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    }
    if {$net ne ""} {
      set loads [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                             [get_ports -quiet -of_objects $net -filter "direction == output"]]]
    }
    if {$loads} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  } elseif {[string trim $line] ne "" && ![regexp {^  \S+$} $line]} {
    error "unexpected line in the parasitic annotation report: '$line'"
  }
}
if {$section ne "partial" || $declared_unannotated != [llength $unannotated] + $unloaded
    || $declared_partial != [llength $partial]} {
  error "could not read the parasitic annotation report:\n[string range $annotation 0 400]"
}

# Constraints with the built trees
# The SDC measures the mean clock arrival for its port budgets once it knows
# that the tree is built, so the parasitics are read before it.
set ::clock_tree_built 1
set sdc_log $out_dir/$run.sdc.log
log_begin $sdc_log
read_sdc $::env(SDC)
log_end
set sdc_warnings [logged_warnings $sdc_log]
set_propagated_clock [all_clocks]

# Totals
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_ths [total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no constrained paths: worst slack is '$value'"
  }
}

# Paths across a partition boundary
proc owner {name} {
  global partitions
  set head [lindex [split $name /] 0]
  if {$head in $partitions && [string first / $name] > 0} {
    return $head
  }
  return top
}

# Each search frees the paths of the one before, so only names are kept.
proc crossing_paths {delay part} {
  find_timing_paths -path_delay $delay -through [get_pins $part/*] -group_path_count 50 -endpoint_path_count 1
}

set crossing [dict create max {} min {}]
foreach delay {max min} {
  foreach part $partitions {
    foreach end [crossing_paths $delay $part] {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      set from [owner $start]
      set to [owner $finish]
      if {$from eq $to} {
        continue
      }
      set key [list $start $finish]
      if {[dict exists $crossing $delay $key]} {
        continue
      }
      dict set crossing $delay $key [list [get_property $end slack] $from $to [$end check_role] $part]
    }
  }
}

proc worst_crossing {delay} {
  global crossing
  set slacks [lmap entry [dict values [dict get $crossing $delay]] {lindex $entry 0}]
  if {![llength $slacks]} {
    return none
  }
  format %.3f [tcl::mathfunc::min {*}$slacks]
}

# Clock arrival at every sink, for the clock measurement
# Register clock pins come from the timer and the SRAM clock pins from their
# cells, since a macro may or may not count as a register.
set sinks [open $out_dir/$run.sinks w]
puts $sinks "# clock kind owner early_ns late_ns pin"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set pins [dict create]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"] {
      set reached [get_property $pin clocks]
      if {$clock_name in [lmap reaching $reached {get_name $reaching}]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  dict for {name pin} $pins {
    set kind flop
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set kind sram
    }
    puts $sinks [list $clock_name $kind [owner $name] \
                   [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $name]
  }

  # Partition clock pins, at the first cell inside
  foreach part $partitions {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $part/$clock_name] -filter "direction == input"] {
      puts $sinks [list $clock_name partition_pin $part \
                     [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
  }
}
close $sinks

# Report
set failures {}
if {$setup_wns < 0} {
  lappend failures "setup slack [format %.3f $setup_wns] ns"
}
if {$hold_wns < 0} {
  lappend failures "hold slack [format %.3f $hold_wns] ns"
}
if {[llength $spef_warnings]} {
  lappend failures "[llength $spef_warnings] SPEF warnings"
}
if {[llength $sdc_warnings]} {
  lappend failures "[llength $sdc_warnings] warnings while reading the SDC"
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] loaded drivers without parasitics"
}
if {[llength $partial]} {
  lappend failures "[llength $partial] partly annotated nets"
}

# Tile words into the partitions, whose launching registers sit on the top's
# own tree and not on their partition's branch
set tile_lines {}
foreach delay {max min} label {setup hold} {
  set tile_paths [find_timing_paths -path_delay $delay -through [get_pins -quiet u_part*/tile_data*] -group_path_count 1]
  if {![llength $tile_paths]} {
    lappend failures "no $label path carries a tile word into a partition"
    continue
  }
  set tile_path [lindex $tile_paths 0]
  lappend tile_lines [format "tile words %-5s %9.3f ns   %s -> %s" $label [get_property $tile_path slack] \
    [get_full_name [get_property $tile_path startpoint]] [get_full_name [get_property $tile_path endpoint]]]
}
set status [expr {[llength $failures] ? "FAIL" : "PASS"}]

set report [open $out_dir/$run.rpt w]
puts $report "Flat timing of paola_lwr, mode $mode, $corner corner"
puts $report ""
puts $report "top netlist        $::env(TOP_NETLIST)"
puts $report "partition netlist  $::env(PART_NETLIST)"
puts $report "top SPEF           $::env(TOP_SPEF)"
puts $report "partition SPEF     $::env(PART_SPEF), read for [join $partitions {, }]"
if {[info exists ::env(SPEF_NOTE)] && $::env(SPEF_NOTE) ne ""} {
  puts $report "note               $::env(SPEF_NOTE)"
}
puts $report "constraints        $::env(SDC)"
puts $report ""
puts $report [format "setup WNS %9.3f ns   TNS %10.3f ns" $setup_wns $setup_tns]
puts $report [format "hold  WNS %9.3f ns   THS %10.3f ns" $hold_wns $hold_ths]

foreach line $tile_lines {
  puts $report $line
}
puts $report "SPEF warnings [llength $spef_warnings]"
foreach line [lrange $spef_warnings 0 9] {
  puts $report "  $line"
}
puts $report "drivers without parasitics: [llength $unannotated] loaded, $unloaded with no load"
foreach name [lrange $unannotated 0 9] {
  puts $report "  $name"
}
puts $report "drivers of partly annotated nets: [llength $partial]"
foreach name [lrange $partial 0 9] {
  puts $report "  $name"
}
puts $report "SDC warnings [llength $sdc_warnings]"
foreach line [lrange $sdc_warnings 0 9] {
  puts $report "  $line"
}
puts $report "status $status [join $failures {, }]"

foreach delay {max min} title {"Setup (max) paths across a partition boundary" "Hold (min) paths across a partition boundary"} {
  puts $report ""
  puts $report $title
  set ranked [lsort -real -index 1 [lmap {key entry} [dict get $crossing $delay] {list $key {*}$entry}]]
  if {![llength $ranked]} {
    puts $report "none found"
    continue
  }

  # Worst slack of each boundary and check
  set groups [dict create]
  foreach row $ranked {
    lassign $row key slack from to role part
    if {![dict exists $groups [list $from $to $role]]} {
      dict set groups [list $from $to $role] [list $slack $key]
    }
  }
  puts $report ""
  puts $report [format "%-10s %-10s %-10s %9s  %s" from to check slack "worst path"]
  dict for {group worst} $groups {
    lassign $worst slack key
    puts $report [format "%-10s %-10s %-10s %9.3f  %s -> %s" {*}$group $slack {*}$key]
  }

  puts $report ""
  puts $report [format "%-10s %-10s %-10s %9s  %s" from to check slack path]
  foreach row [lrange $ranked 0 9] {
    lassign $row key slack from to role
    puts $report [format "%-10s %-10s %-10s %9.3f  %s -> %s" $from $to $role $slack {*}$key]
  }
}
close $report

# Worst path of each kind in full, then the worst crossing path of each kind
sta::redirect_file_begin $out_dir/$run.paths
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
foreach delay {max min} {
  set ranked [lsort -real -index 1 [lmap {key entry} [dict get $crossing $delay] {list $key {*}$entry}]]
  if {![llength $ranked]} {
    continue
  }
  lassign [lindex $ranked 0] key slack from to role part
  foreach end [crossing_paths $delay $part] {
    if {[list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] eq $key} {
      sta::report_path_ends [list $end]
      break
    }
  }
}
sta::redirect_file_end

set summary [open $out_dir/$run.txt w]
puts $summary [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_ths %.3f crossing_setup %s crossing_hold %s %s" \
                 $mode $corner $setup_wns $setup_tns $hold_wns $hold_ths [worst_crossing max] [worst_crossing min] $status]
close $summary
puts "flat timing $run: $status [join $failures {, }]"

# Further path reports of the same session, such as those of a change
if {[info exists ::env(EXTRA_REPORT)] && $::env(EXTRA_REPORT) ne ""} {
  source $::env(EXTRA_REPORT)
}
