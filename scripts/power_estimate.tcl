# Power of one layout stage at the typical corner, with activity from a gate-level run of the workload

set step $::env(STEP)
set out_dir $::env(OUT_DIR)

proc fail {message} {
  puts "POWER ESTIMATE FAIL: $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    fail "$what $path is missing or empty"
  }
}

# Netlist and DEF of a database
# The layout tool's databases open only in the tool itself, so this step runs
# there and hands the open tool a DEF.
if {$step eq "export"} {
  need_file $::env(DATABASE) "database"
  read_db $::env(DATABASE)
  write_def $out_dir/stage.def
  write_verilog $out_dir/stage.v
  exit 0
}
if {$step ne "power"} {
  fail "unknown step $step"
}

set level $::env(LEVEL)
set stage $::env(STAGE)
set min_share $::env(MIN_SHARE)
source $::env(FLOW_DIR)/$level/settings.tcl

# Inputs
set def_file $::env(DEF)
set activity_file $::env(ACTIVITY)
set sdc_file $::env(SDC)
set source_note $::env(SOURCE)
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set typ_libs [dict get $corner_libs typ]
need_file $source_note "source note"
need_file $def_file "DEF"
need_file $activity_file "activity table"
need_file $sdc_file "SDC"
need_file $rc_script "RC settings"
foreach path [concat $lef_files $typ_libs] {
  need_file $path "view"
}
if {$spef_file ne ""} {
  need_file $spef_file "SPEF"
}
set partition_names [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : ""}]
if {$partition_names ne ""} {
  set partition_source $::env(PARTITION_POWER)
  need_file $partition_source "partition power"
}

# Design at the typical corner
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $typ_libs {
  read_liberty $lib
}
read_def $def_file
read_sdc $sdc_file
if {$stage in {cts route eco finish}} {
  set_propagated_clock [all_clocks]
}

# Parasitics
source $rc_script
if {$spef_file eq ""} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  read_spef $spef_file
  set parasitics "read from $spef_file"
}

# Activity table
set table [open $activity_file]
set activity [dict create]
set duration_ns ""
set from_ns ""
set scope ""
set line_number 0
while {[gets $table line] >= 0} {
  incr line_number
  if {[regexp {^# duration_ns ([0-9.]+)$} $line -> value]} {
    set duration_ns $value
  } elseif {[regexp {^# from_ns ([0-9.]+)$} $line -> value]} {
    set from_ns $value
  } elseif {[regexp {^# scope (\S+)$} $line -> value]} {
    set scope $value
  } elseif {[string match "#*" $line]} {
    continue
  } elseif {[llength $line] == 3 && [string is double -strict [lindex $line 1]] && [string is double -strict [lindex $line 2]]} {
    dict set activity [lindex $line 0] [lrange $line 1 2]
  } else {
    fail "$activity_file line $line_number not understood: $line"
  }
}
close $table
if {$duration_ns eq "" || $from_ns eq "" || $scope eq "" || [dict size $activity] == 0} {
  fail "$activity_file has no window, scope or nets"
}

# Annotation
# A net's toggle rate and duty go to every pin on it. Names are compared
# without their escapes, which the DEF and the simulator write differently.
set pin_total [llength [get_pins *]]
set port_total [llength [get_ports *]]
set annotated 0
set annotated_pins [dict create]
set matched_nets 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $activity $name]} {
    continue
  }
  lassign [dict get $activity $name] density duty
  incr matched_nets
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated [llength $pins]
    foreach pin $pins {
      dict set annotated_pins [get_full_name $pin] $name
    }
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {![dict exists $activity $name]} {
    continue
  }
  lassign [dict get $activity $name] density duty
  # The clock's own activity stands for the clock port, which takes no other.
  if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clock_ports} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
  incr annotated
}
set total [expr {$pin_total + $port_total}]
set share [expr {double($annotated) / $total}]
puts [format "annotated pins: %d of %d (%.2f %%), from %d of %d nets in %s" \
  $annotated $total [expr {100.0 * $share}] $matched_nets [dict size $activity] $activity_file]

# Pins left without a simulated activity, by reason
set unannotated [open $out_dir/unannotated.txt w]
set listed 0
foreach pin [get_pins *] {
  set name [get_full_name $pin]
  if {![dict exists $annotated_pins $name]} {
    set net [get_nets -quiet -of_objects $pin]
    puts $unannotated "$name [expr {$net in {{} NULL} ? {unconnected} : [get_full_name $net]}]"
    incr listed
  }
}
close $unannotated
puts "unannotated pins listed in $out_dir/unannotated.txt: $listed"
if {$share < $min_share} {
  fail [format "only %.2f %% of the pins have a simulated activity, at least %.0f %% are needed" \
    [expr {100.0 * $share}] [expr {100.0 * $min_share}]]
}

# Activity sources as the power engine uses them
# The engine gives the clock's own rate to clock pins that it reaches from no
# annotated pin, so those are checked against the simulation.
set origins [dict create]
set clock_pins 0
set clock_misses [open $out_dir/clock_rate_misses.txt w]
set clock_missed 0
foreach pin [get_pins *] {
  lassign [get_property $pin activity] density duty origin
  dict incr origins $origin
  set name [get_full_name $pin]
  if {$origin eq "clock" && [dict exists $annotated_pins $name]} {
    incr clock_pins
    set simulated [lindex [dict get $activity [dict get $annotated_pins $name]] 0]
    set used [expr {$density * 1e-9}]
    if {abs($used - $simulated) > 0.01 * $used} {
      puts $clock_misses [format "%s %.6g %.6g" $name $used $simulated]
      incr clock_missed
    }
  }
}
close $clock_misses

# Power
report_power -digits 6 > $out_dir/power.rpt
report_power -digits 6 -format json > $out_dir/power.json
package require json
set file [open $out_dir/power.json]
set groups [json::json2dict [read $file]]
close $file
foreach group {Total Sequential Combinational Clock Macro} {
  if {![dict exists $groups $group total]} {
    fail "no group $group in $out_dir/power.json"
  }
}
proc mw {groups group {part total}} {
  expr {1000.0 * [dict get $groups $group $part]}
}

# Partitions, which the top's own figure leaves out
set partition_mw 0.0
if {$partition_names ne ""} {
  set cells [get_cells -quiet $partition_names]
  if {[llength $cells] != [llength $partition_names]} {
    fail "the design has [llength $cells] of the partitions $partition_names"
  }
  report_power -instances $cells -digits 6 -format json > $out_dir/partitions.json
  set file [open $out_dir/partitions.json]
  set text [read $file]
  close $file
  foreach {name value} [json::json2dict $text] {
    set partition_mw [expr {$partition_mw + 1000.0 * [dict get $value total]}]
  }
}
set own_mw [expr {[mw $groups Total] - $partition_mw}]

# Top with its partitions
# The partitions' own figure comes from the partition's estimate or its
# sign-off report, times the number of instances.
if {$partition_names ne ""} {
  set file [open $partition_source]
  set text [read $file]
  close $file
  if {[file extension $partition_source] eq ".json"} {
    set report [json::json2dict $text]
    if {![dict exists $report figures power_mw]} {
      fail "no figures.power_mw in $partition_source"
    }
    set part_mw [dict get $report figures power_mw]
  } elseif {![regexp -line {^total_mw\s+([0-9.]+)$} $text -> part_mw]} {
    fail "no total_mw in $partition_source"
  }
}

# Summary
# It is written under another name and renamed once whole, so that a failed
# run leaves no summary behind.
proc file_lines {path} {
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  join [split $text \n] "; "
}
set summary [open $out_dir/summary.partial w]
proc line {key value} {
  upvar #0 summary summary
  puts $summary [format "%-24s %s" $key $value]
  puts [format "%-24s %s" $key $value]
}
line level $level
line stage $stage
line source [file_lines $source_note]
line design $def_file
if {[file exists $out_dir/partition.v.source]} {
  line partition_netlist [file_lines $out_dir/partition.v.source]
}
line corner "typical ([join [lmap lib $typ_libs {file rootname [file tail $lib]}] {, }])"
line parasitics $parasitics
line activity "$scope in $activity_file"
line window [format "%.1f ns from %.1f ns" $duration_ns $from_ns]
line annotated_pins [format "%d of %d (%.2f %%)" $annotated $total [expr {100.0 * $share}]]
line clock_rate_pins [format "%d, %d of them toggle at another rate in the simulation" $clock_pins $clock_missed]
line activity_origins [join [lmap {origin count} [lsort -stride 2 -index 0 $origins] {format "%s %d" $origin $count}] ", "]
line total_mw [format %.3f [mw $groups Total]]
line clock_mw [format %.3f [mw $groups Clock]]
line registers_mw [format %.3f [mw $groups Sequential]]
line combinational_mw [format %.3f [mw $groups Combinational]]
line macros_mw [format %.3f [expr {[mw $groups Macro] - $partition_mw}]]
line internal_mw [format %.3f [mw $groups Total internal]]
line switching_mw [format %.3f [mw $groups Total switching]]
line leakage_mw [format %.4f [mw $groups Total leakage]]
if {$partition_names ne ""} {
  set count [llength $partition_names]
  line own_total_mw [format %.3f $own_mw]
  line partition_view_mw [format %.3f $partition_mw]
  line partition_mw [format "%.3f (%s)" $part_mw $partition_source]
  line with_partitions_mw [format "%.3f (own %.3f + %d x %.3f)" [expr {$own_mw + $count * $part_mw}] $own_mw $count $part_mw]
}
close $summary
file rename -force $out_dir/summary.partial $out_dir/summary.txt
