# Spare cell check of a placed or routed level, run by OpenROAD on its DEF.
# Environment: LEVEL, DEF, FLOW_DIR, REPORT and, for the top, PARTITION_VIEWS;
# USED, a list of the spares that a metal-only change uses, if any.

set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set lines {}

proc fail {message} {
  global failures lines
  lappend lines "FAIL $message"
  incr failures
}

proc note {message} {
  global lines
  lappend lines $message
}

proc um {value} {
  global dbu
  format %.2f [expr {$value / double($dbu)}]
}

# Spares that a change uses
set used [dict create]
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
  set channel [open $::env(USED)]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      dict set used $line 1
    }
  }
  close $channel
  if {![dict size $used]} {
    fail "$::env(USED) lists no spare"
  }
}

# Spares by cluster, from their names
set clusters [dict create]
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name]} {
    continue
  }
  if {![regexp "^${spare_prefix}(\\d+)_" $name -> cluster]} {
    fail "$name has the spare prefix but no cluster number"
    continue
  }
  dict lappend clusters $cluster $inst
  dict set spares $name 1
}
if {![dict size $clusters]} {
  fail "no spare cells in $::env(DEF)"
}
foreach name [dict keys $used] {
  if {![dict exists $spares $name]} {
    fail "$name is listed as used but is no spare of $::env(DEF)"
  }
}

# Whole clusters: the full mix and enough tie cells, every cell fixed, and
# none used
set mix [dict create]
foreach {master count} $spare_mix {
  dict set mix $master $count
}
set whole {}
set counts [dict create]
dict for {cluster cells} $clusters {
  set found [dict create]
  set x 0.0
  set y 0.0
  set cell_count 0
  set used_count 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[dict exists $used [$inst getName]]} {
      incr used_count
    }
    dict incr found $master
    dict incr counts $master
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {$master ne $spare_tie} {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr cell_count
    }
  }
  set short {}
  dict for {master count} $mix {
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have < $count} {
      lappend short "$master $have of $count"
    }
  }
  if {[llength $short]} {
    fail "cluster $cluster is not whole: [join $short {, }]"
  } elseif {$used_count} {
    note "cluster $cluster: $used_count spares used"
  } elseif {$cell_count} {
    lappend whole [list $cluster [expr {$x / $cell_count}] [expr {$y / $cell_count}]]
  }
}

# Ties and outputs: every unused spare input on a net driven by a tie cell
# alone, every unused spare output open or on a net that only spare inputs
# read; every used spare's inputs driven by logic and its output loaded
set floating 0
set loaded 0
set unconnected 0
proc drivers_of {net} {
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [[[$other getInst] getMaster] getName]
    }
  }
  return $drivers
}
foreach name [dict keys $spares] {
  set inst [$block findInst $name]
  set is_tie [expr {[[$inst getMaster] getName] eq $spare_tie}]
  set is_used [dict exists $used $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin "$name/[$mterm getName]"
    if {$is_used} {
      if {$net eq "NULL"} {
        fail "$pin of a used spare is not connected"
        incr unconnected
      } elseif {[$mterm getIoType] eq "INPUT"} {
        set drivers [drivers_of $net]
        if {![llength [$net getBTerms]] && ([llength $drivers] != 1 || $drivers eq [list $spare_tie])} {
          fail "$pin of a used spare is on [$net getName], driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}]"
          incr unconnected
        }
      } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        fail "$pin of a used spare drives nothing"
        incr unconnected
      }
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        fail "$pin is not connected"
        incr floating
        continue
      }
      set drivers [drivers_of $net]
      if {[llength [$net getBTerms]] || $drivers ne [list $spare_tie]} {
        fail "$pin is on [$net getName], which is not driven by one $spare_tie alone"
        incr floating
      }
    } elseif {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        fail "$pin drives a port on [$net getName]"
        incr loaded
      }
      foreach other [$net getITerms] {
        if {$other eq $iterm} {
          continue
        }
        set reader [$other getInst]
        if {!$is_tie || ![dict exists $spares [$reader getName]]} {
          fail "$pin drives [$reader getName]/[[$other getMTerm] getName]"
          incr loaded
        }
      }
    }
  }
}

# Stretches of rows, as the placer sees them
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
}
set stretches {}
set stretch {}
foreach row [lsort -integer -index 0 $row_list] {
  lassign $row y x0 x1
  if {[llength $stretch]} {
    lassign [lindex $stretch end] last_y last_x0 last_x1 last_top
    if {$y != $last_top || $x0 != $last_x0 || $x1 != $last_x1} {
      lappend stretches $stretch
      set stretch {}
    }
  }
  lappend stretch $row
}
if {[llength $stretch]} {
  lappend stretches $stretch
}

# Every stretch holds a whole cluster
foreach stretch $stretches {
  lassign [lindex $stretch 0] y0 x0 x1
  set y1 [lindex $stretch end 3]
  set inside 0
  foreach cluster $whole {
    lassign $cluster number x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      incr inside
    }
  }
  note "rows [um $y0] to [um $y1]: $inside whole clusters"
  if {!$inside} {
    fail "rows [um $y0] to [um $y1] hold no whole spare cluster"
  }
}

# Reach: every other standard cell within spare_reach of a whole cluster
set reach [expr {$spare_reach * $dbu}]
set farthest 0
set farthest_cell ""
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $spares [$inst getName]] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  foreach cluster $whole {
    lassign $cluster number x y
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
  if {$nearest > $reach} {
    incr beyond
  }
}
# After a change, the reach of the clusters left whole is stated, not held
# to the limit
if {[dict size $used]} {
  note "farthest cell from a whole unused cluster: $farthest_cell at [um $farthest] um, $beyond cells beyond $spare_reach um"
} else {
  note "farthest cell from a whole cluster: $farthest_cell at [um $farthest] um (reach $spare_reach um)"
  if {$beyond} {
    fail "$beyond cells lie farther than $spare_reach um from a whole spare cluster"
  }
}

# Counts by type
set area 0.0
dict for {master count} $counts {
  set lib_master [[ord::get_db] findMaster $master]
  set area [expr {$area + $count * [$lib_master getWidth] * double([$lib_master getHeight]) / ($dbu * $dbu)}]
}
note "[dict size $clusters] clusters, [llength $whole] whole, [dict size $spares] cells, [format %.1f $area] um2"
foreach master [lsort [dict keys $counts]] {
  note [format "  %-20s %5d" $master [dict get $counts $master]]
}
note "inputs not tied: $floating, outputs that drive a cell or port: $loaded"
if {[dict size $used]} {
  note "[dict size $used] spares used, pins of used spares not connected: $unconnected"
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
lappend lines "spares $level: $verdict"
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures} {
  exit 1
}
