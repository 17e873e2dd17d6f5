# Scan chain stitching by location
#
# The flops of each clock are cut into as many strips by x as the clock has
# chains, with equal counts, and each strip is walked from north to south in
# rows, west to east and back. No chain may end on the first stage of a
# synchronizer, because its output then leaves the block unsynchronized.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/clock_procs.tcl

# Bus port by name, with its net
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [regsub -all {[\[\]]} $name _]net]
    $bterm connect $net
  }
  return $net
}

# Ties and buffers left driving nothing
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_drivers $input
  }
}

# Scan flops by clock port
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "stitch: no clock port found for [$inst getName]"
  }
  set location [$inst getLocation]
  dict lappend flops_by_clock $port [list $inst [lindex $location 0] [lindex $location 1]]
}

file mkdir $out_dir/reports
set report [open $out_dir/reports/scan_chains.txt w]
set row_height [expr {round($scan_row_height * $dbu)}]
dict for {clock chains} $scan_chains {
  if {![dict exists $flops_by_clock $clock]} {
    error "stitch: no scan flops on $clock"
  }
  set flops [lsort -integer -index 1 [dict get $flops_by_clock $clock]]
  set total [llength $flops]
  set count [llength $chains]
  puts "stitch: $total flops on $clock in $count chains"

  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains $chain] scan_in scan_out
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]

    # Serpentine order, north to south
    set ordered {}
    foreach flop $strip {
      lassign $flop inst x y
      set row [expr {-($y / $row_height)}]
      set key [expr {$row % 2 == 0 ? $x : -$x}]
      lappend ordered [list $inst $row $key]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set insts [lmap flop $ordered {lindex $flop 0}]

    # Keep a synchronizer's first stage away from the chain's end
    set end [expr {[llength $insts] - 1}]
    for {set swap $end} {$swap >= 0 && [string match $sync_first_stage [[lindex $insts $swap] getName]]} {incr swap -1} {}
    if {$swap < 0} {
      error "stitch: chain $chain on $clock holds only synchronizer stages"
    }
    if {$swap != $end} {
      set moved [lindex $insts $swap]
      set insts [lreplace $insts $swap $swap]
      lappend insts $moved
      puts "stitch: [$moved getName] moved to the end of chain $chain"
    }

    # Scan data from the port or the flop before
    set previous [port_net $block $scan_in]
    foreach inst $insts {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # Chain end to its port, freeing the cells that held the port low
    set out_port [$block findBTerm $scan_out]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      remove_dead_drivers $old_net
    }
    $out_port connect $previous

    puts $report "chain $chain $clock $scan_in $scan_out [llength $insts]"
    foreach inst $insts {
      puts $report "  [$inst getName]"
    }
  }
}
close $report

# Port buffers
# Every port meets one buffer, so the ports' loads and drives stay as the
# budgets assume. The chains are stitched first, so scan ports get theirs too.
buffer_ports

# Port buffers join the region that their port faces
# A region keeps other cells out, so a buffer for a pin beside a band would
# otherwise be legalized beyond the band, and its net would run out and back.
# In the partition that put the south pins' buffers at the foot of the front
# end and sent 200 drain bits up the corridor and down again.
set core [$block getCoreArea]
set joined 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 1)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 1)}]
  set region ""
  foreach candidate [$block getRegions] {
    foreach region_box [$candidate getBoundaries] {
      if {$x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
        set region $candidate
      }
    }
  }
  if {$region eq ""} {
    continue
  }
  set group [$block findGroup [$region getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      incr joined
    }
  }
}
puts "port buffers: $joined joined the region that their port faces"
detailed_placement

check_placement -verbose
