# Spare cell clusters, fixed before global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Stretches of rows with the same extent, from the south
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set row_list [lsort -integer -index 0 $row_list]
set stretches {}
set stretch {}
foreach row $row_list {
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

# Taken spans of each row: placed cells and macros, and regions to keep clear
set keep_clear {}
foreach region [$block getRegions] {
  if {$spare_regions eq "avoid"} {
    foreach box [$region getBoundaries] {
      lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$spare_clear_west_of_macros} {
  set core [$block getCoreArea]
  set west [$core xMax]
  set north [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set west [expr {min($west, [[$inst getBBox] xMin])}]
      set north [expr {max($north, [[$inst getBBox] yMax])}]
    }
  }
  lappend keep_clear [list [$core xMin] [$core yMin] $west [expr {$north + round($bank_halo * $dbu)}]]
}
proc span_free {x0 x1 y0 y1} {
  global keep_clear
  foreach box $keep_clear {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# Cluster contents: flops and ties in the lower row, gates in the upper
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gates {}
set flops {}
set inputs 0
foreach {master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set kind [regsub {^[^_]+_} $master_name {}]
  for {set index 0} {$index < $count} {incr index} {
    if {[$master isSequential]} {
      lappend flops [list $master ${kind}_$index]
    } else {
      lappend gates [list $master ${kind}_$index]
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr inputs $count
    }
  }
}
set tie_master [$db findMaster $spare_tie]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set tie_pin [$mterm getName]
  }
}
set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $ties} {incr index} {
  lappend flops [list $tie_master tie_$index]
}
proc row_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 0] getWidth]
  }
  return $width
}
set cluster_width [expr {max([row_width $gates], [row_width $flops])}]
set cluster_width [expr {(($cluster_width + $site_width - 1) / $site_width) * $site_width}]

# Cluster centres: for each stretch, the grid with the fewest points that
# keeps every point of the stretch within the aimed reach
set aim [expr {($spare_reach - $spare_reach_allowance) * $dbu}]
set clusters 0
set report {}
foreach stretch $stretches {
  lassign [lindex $stretch 0] y0 x0 x1
  set y1 [lindex $stretch end 3]
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set down 1} {$down <= 20} {incr down} {
    set half_pitch [expr {$aim - $height / (2.0 * $down)}]
    if {$half_pitch <= 0} {
      continue
    }
    set across [expr {int(ceil($width / (2.0 * $half_pitch)))}]
    if {![llength $best] || $across * $down < [lindex $best 0] * [lindex $best 1]} {
      set best [list $across $down]
    }
  }
  lassign $best across down
  set placed 0
  for {set j 0} {$j < $down} {incr j} {
    for {set i 0} {$i < $across} {incr i} {
      set target_x [expr {$x0 + ($i + 0.5) * $width / $across}]
      set target_y [expr {$y0 + ($j + 0.5) * $height / $down}]

      # Nearest free spot: row pairs by distance, then sites outward
      set pairs {}
      for {set r 0} {$r + 1 < [llength $stretch]} {incr r} {
        set middle [lindex $stretch $r 3]
        lappend pairs [list [expr {abs($middle - $target_y)}] $r]
      }
      set spot {}
      foreach pair [lsort -real -index 0 $pairs] {
        set r [lindex $pair 1]
        set bottom [lindex $stretch $r 0]
        set top [lindex $stretch [expr {$r + 1}] 3]
        set start [expr {$x0 + round(($target_x - $cluster_width / 2.0 - $x0) / $site_width) * $site_width}]
        for {set step 0} {$step < 400} {incr step} {
          set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * 4 * $site_width}]
          set left [expr {$start + $offset}]
          if {$left < $x0 || $left + $cluster_width > $x1} {
            continue
          }
          if {[span_free $left [expr {$left + $cluster_width}] $bottom $top]} {
            set spot [list $left $r]
            break
          }
        }
        if {[llength $spot]} {
          break
        }
      }
      if {![llength $spot]} {
        error "spares: no free spot for a cluster near ([expr {$target_x / $dbu}], [expr {$target_y / $dbu}])"
      }
      lassign $spot left r

      # Cells, row by row
      set name [format "%s%02d" $spare_prefix $clusters]
      set cells {}
      foreach row_cells [list $flops $gates] row_index [list $r [expr {$r + 1}]] {
        lassign [lindex $stretch $row_index] row_y
        set orient [expr {[lindex $stretch $row_index 4] eq "R0" ? "R0" : "MX"}]
        set x $left
        foreach cell $row_cells {
          lassign $cell master suffix
          set inst [odb::dbInst_create $block $master ${name}_$suffix]
          $inst setOrient $orient
          $inst setLocation $x $row_y
          $inst setPlacementStatus FIRM
          lappend cells $inst
          incr x [$master getWidth]
        }
      }
      lappend keep_clear [list $left [lindex $stretch $r 0] [expr {$left + $cluster_width}] [lindex $stretch [expr {$r + 1}] 3]]

      # Inputs tied low, at most spare_tie_fanout to a tie cell
      set tie_nets {}
      for {set index 0} {$index < $ties} {incr index} {
        set net [odb::dbNet_create $block ${name}_low_$index]
        [[$block findInst ${name}_tie_$index] findITerm $tie_pin] connect $net
        lappend tie_nets $net
      }
      set tied 0
      foreach inst $cells {
        if {[$inst getMaster] eq $tie_master} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [lindex $tie_nets [expr {$tied / $spare_tie_fanout}]]
            incr tied
          }
        }
      }
      foreach inst $cells {
        $inst setDoNotTouch 1
      }
      foreach net $tie_nets {
        $net setDoNotTouch 1
      }

      # A cluster inside a region joins its group
      if {$spare_regions eq "join"} {
        set cluster_box [list $left [lindex $stretch $r 0] [expr {$left + $cluster_width}] [lindex $stretch [expr {$r + 1}] 3]]
        foreach region [$block getRegions] {
          foreach box [$region getBoundaries] {
            if {[$box xMin] <= [lindex $cluster_box 0] && [$box yMin] <= [lindex $cluster_box 1]
                && [$box xMax] >= [lindex $cluster_box 2] && [$box yMax] >= [lindex $cluster_box 3]} {
              set group [$block findGroup [$region getName]]
              foreach inst $cells {
                $group addInst $inst
              }
            }
          }
        }
      }
      lappend report [format "%s %.2f %.2f" $name [expr {($left + $cluster_width / 2.0) / $dbu}] \
        [expr {[lindex $stretch [expr {$r + 1}] 0] / double($dbu)}]]
      incr clusters
      incr placed
    }
  }
  puts [format "spares: rows %.2f to %.2f, %d clusters (%d by %d)" [expr {$y0 / double($dbu)}] \
    [expr {$y1 / double($dbu)}] $placed $across $down]
}
global_connect
puts "spares: $clusters clusters of [expr {[llength $gates] + [llength $flops]}] cells, [format %.2f [expr {$cluster_width / double($dbu)}]] um wide"
file mkdir $out_dir/reports
set spare_file [open $out_dir/reports/spares.txt w]
puts $spare_file [join $report \n]
close $spare_file
