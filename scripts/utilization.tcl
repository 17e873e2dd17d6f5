# Utilization of a level: cell area over the core less its macros and their halos

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source $::env(FLOW_DIR)/$level/settings.tcl
if {[info exists ::env(UTILIZATION_LIMITS)] && $::env(UTILIZATION_LIMITS) ne ""} {
  set utilization_limits $::env(UTILIZATION_LIMITS)
}
lassign $utilization_limits low high
file mkdir $out_dir

foreach lef $lef_files {
  read_lef $lef
}
if {![file readable $::env(DEF)]} {
  error "DEF $::env(DEF) is missing"
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Core from the floorplan settings
# The database gives the bounding box of the rows as its core, and rows are
# cut around the macros, so that box can be smaller than the floorplan's.
lassign [lmap value $core_area {expr {round($value * $dbu)}}] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
if {$core_x0 < [$die xMin] || $core_y0 < [$die yMin] || $core_x1 > [$die xMax] || $core_y1 > [$die yMax]
    || $core_x1 <= $core_x0 || $core_y1 <= $core_y0} {
  error "core area $core_area does not fit the die of $::env(DEF)"
}

# Cells and macros
# Fillers, decaps and taps are physical only and stay out of the cell area.
set cell_area 0.0
set cells 0
set macro_area 0.0
set keep_outs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set name [$master getName]
    if {![dict exists $macro_halos $name]} {
      error "macro [$inst getName] ($name) has no halo in the settings"
    }
    set halo [expr {round([dict get $macro_halos $name] * $dbu)}]
    set box [$inst getBBox]
    lappend keep_outs [list \
      [expr {max([$box xMin] - $halo, $core_x0)}] [expr {max([$box yMin] - $halo, $core_y0)}] \
      [expr {min([$box xMax] + $halo, $core_x1)}] [expr {min([$box yMax] + $halo, $core_y1)}]]
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match ENDCAP* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {!$cells} {
  error "$::env(DEF) holds no standard cells"
}

# Union of the keep-outs, on the grid of their edges
# Halos of neighbouring macros can overlap, so the boxes are not simply added.
set xs [lsort -integer -unique [concat {*}[lmap box $keep_outs {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $keep_outs {list [lindex $box 1] [lindex $box 3]}]]]
set keep_out_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [lindex $xs $i+1]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys $j+1]
    foreach box $keep_outs {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
        set keep_out_area [expr {$keep_out_area + double($x1 - $x0) * ($y1 - $y0)}]
        break
      }
    }
  }
}

set core_size [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {$core_size - $keep_out_area}]
set utilization [expr {$cell_area / $free_area}]
set status PASS
if {$utilization < $low || $utilization > $high} {
  set status FAIL
}

# Report
set um2 [expr {$dbu * $dbu}]
set report [open $out_dir/utilization_$level.rpt w]
puts $report "Utilization of $level from $::env(DEF)"
puts $report ""
puts $report [format "%-36s %14s" figure um2]
puts $report [format "%-36s %14.1f" "core area" [expr {$core_size / $um2}]]
puts $report [format "%-36s %14.1f" "macros ([llength $keep_outs]), outline" [expr {$macro_area / $um2}]]
puts $report [format "%-36s %14.1f" "macros with halos, inside the core" [expr {$keep_out_area / $um2}]]
puts $report [format "%-36s %14.1f" "core less macros and halos" [expr {$free_area / $um2}]]
puts $report [format "%-36s %14.1f" "cell area ($cells cells)" [expr {$cell_area / $um2}]]
puts $report ""
puts $report [format "utilization %.4f, allowed %s to %s" $utilization $low $high]
puts $report "status $status"
close $report

set summary [open $out_dir/utilization_$level.txt w]
puts $summary [format "%s cell_area %.1f free_area %.1f utilization %.4f limits %s %s %s" $level \
                 [expr {$cell_area / $um2}] [expr {$free_area / $um2}] $utilization $low $high $status]
close $summary
puts [format "utilization of %s: %.4f (%s to %s) %s" $level $utilization $low $high $status]
if {$status ne "PASS"} {
  exit 1
}
