# Release 1.2's new paths and the bins' old paths into the code registers,
# sourced by flat_timing.tcl in its session. Environment: CLIP_TAPS, and
# USED on release 1.2 only (the spares that the change uses).

source $::env(CLIP_TAPS)
set paths_file $out_dir/${run}_eco1.txt
set paths [open $paths_file w]
puts $paths [format "%-52s %-8s %9s  %s" path check slack "start -> end"]

proc worst {title delay args} {
  global paths
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    error "eco1 paths: no path for $title"
  }
  set end [lindex $ends 0]
  puts $paths [format "%-52s %-8s %9.3f  %s -> %s" $title [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  return $end
}

# The bins' clip nets into their code registers, on either release
foreach tap $clip_taps {
  lassign $tap bin net
  set net [string map {\\ {}} $net]
  set registers {}
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend registers [get_pins "u_drain_sum.code\\\[[expr {14 * $bin + $bit}]\\\]\$_DFF_P_/D"]
  }
  foreach delay {max min} {
    worst "bin $bin clip net $net to its code registers" $delay -through [get_nets $net] -to $registers
  }
}

# The new flop's paths, on release 1.2
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
  set flop ""
  foreach line [split [string trim [read [set channel [open $::env(USED)]]]] \n] {
    if {[string match spare_*_dfrbpq_* $line]} {
      set flop $line
    }
  }
  close $channel
  if {$flop eq ""} {
    error "eco1 paths: no spare flop in $::env(USED)"
  }
  set read_data [get_pins {u_register_file.read_data\[3\]$_DFF_P_/D}]
  set address [get_pins -quiet {u_register_file.cfg_addr\[*\]$_DFF_P_/CLK}]
  set north [get_pins {u_register_file.top_pending$_DFF_PP0_/CLK u_register_file.top_select$_DFF_P_/CLK u_register_file.cfg_write$_DFF_P_/CLK}]
  set pair_registers [get_pins -quiet {u_drain_sum.pair_*$_DFF_P_/CLK}]
  foreach delay {max min} {
    worst "clip condition to the new flop" $delay -from $pair_registers -to [get_pins $flop/D]
    worst "pair_valid to the new flop" $delay -from [get_pins {u_drain_sum.pair_valid$_DFF_PP0_/CLK}] -to [get_pins $flop/D]
    worst "write decode (address) to the new flop" $delay -from $address -to [get_pins $flop/D]
    worst "write decode (north band) to the new flop" $delay -from $north -to [get_pins $flop/D]
    worst "new flop to itself" $delay -from [get_pins $flop/CLK] -to [get_pins $flop/D]
    worst "new flop to read_data\[3\]" $delay -from [get_pins $flop/CLK] -to $read_data
    worst "read decode to read_data\[3\]" $delay -from $north -to $read_data
    worst "every path into read_data\[3\]" $delay -to $read_data
  }
  sta::redirect_file_begin $out_dir/${run}_eco1.paths
  report_checks -path_delay max -to [get_pins $flop/D] -digits 3
  report_checks -path_delay min -to [get_pins $flop/D] -digits 3
  report_checks -path_delay max -from [get_pins $flop/CLK] -to $read_data -digits 3
  sta::redirect_file_end
}
close $paths
