# Floorplan and scan check of a placed level, run by OpenROAD on its DEF.
# Environment: LEVEL, DEF, FLOW_DIR and, for the top, PARTITION_VIEWS.

set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  format %.2f [expr {$value / double($dbu)}]
}

# Macros: orientation, outline, overlaps and supply pins
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "$name is placed $orient, only R0 and MX are allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  if {[$master getName] in $bottom_pin_masters} {
    set reach [expr {round(([dict get $macro_halos [$master getName]] + 20) * $dbu)}]
    if {$orient eq "R0"} {
      set front [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]
    } else {
      set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]
    }
    lassign $front x0 y0 x1 y1
    set facing 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
        set facing 1
        break
      }
    }
    if {!$facing} {
      fail "$name has no rows in front of its pin edge"
    }
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      fail "$name/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "macros: [llength $macros] checked"

# Supply pins of the cells
set cells 0
set unconnected 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins of cells are not on a supply net"
}

# Grid over each macro: the straps that reach its supply pins
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_grid_layers $master]} {
    continue
  }
  set layer [dict get $macro_grid_layers $master]
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set found 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
          continue
        }
        if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      fail "[$inst getName] has no $net_name strap on $layer over it"
    }
  }
}

# Keep-outs: no cell in a macro's halo, no row under one
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set halo [expr {round([dict get $macro_halos $master] * $dbu)}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      fail "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      fail "[$cell getName] lies in the halo of [$inst getName]"
      break
    }
  }
}

# Utilization: cell area over the rows, which leave out macros and halos
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set utilization [expr {$cell_area / $row_area}]
lassign $utilization_limits low high
puts [format "utilization: %.3f of the rows (%s to %s allowed)" $utilization $low $high]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.3f is outside %s to %s" $utilization $low $high]
}

# Pin sides
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}
set sides {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  set expected ""
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  dict incr sides $side
  if {$expected eq ""} {
    fail "pin $name has no side in the floorplan"
  } elseif {$side ne $expected} {
    fail "pin $name is on the $side edge, expected $expected"
  }
}
puts "pins: $sides"
set clock_box [[$block findBTerm core_clk] getBBox]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $middle) > 10 * $dbu} {
  fail "core_clk is [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - $middle}]] um from the middle of the north edge"
}

# Scan flops swapped, their enables on the scan enable
# The walk back through buffers has no depth limit: the repair once strung
# over 30 buffers on one branch of the top's scan_en tree. A net seen twice
# ends it.
proc enable_source {net} {
  set seen {}
  while {[lsearch -exact $seen [$net getName]] < 0} {
    lappend seen [$net getName]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set plain 0
set spare_flops 0
set scan_flops 0
set loose_enables 0
set twins [dict values $scan_twins]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master_name] && [string match ${spare_prefix}* [$inst getName]]} {
    incr spare_flops
  } elseif {[dict exists $scan_twins $master_name]} {
    incr plain
  } elseif {$master_name in $twins} {
    incr scan_flops
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [enable_source $net] ne $scan_enable_port} {
      incr loose_enables
    }
  }
}
puts "scan: $scan_flops scan flops, $plain plain flops, $spare_flops spare flops outside scan"
if {$plain} {
  fail "$plain flops have no scan twin swapped in"
}
if {$loose_enables} {
  fail "$loose_enables scan flops have SCE off the $scan_enable_port tree"
}

# Routing layers against the locked limit
set limits [open $limits_file]
regexp {\ntop_layer = "(\w+)"} [read $limits] -> top_layer
close $limits
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
lassign [split $signal_layers -] bottom_signal top_signal
if {[[$tech findLayer $top_signal] getRoutingLevel] > $top_level} {
  fail "signal layers $signal_layers go above $top_layer"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed above $top_layer"
      break
    }
  }
}
puts "layers: signals $signal_layers, limit $top_layer"

if {$failures} {
  puts "floorplan check of $level: $failures failures"
  exit 1
}
puts "floorplan check of $level: passed"
