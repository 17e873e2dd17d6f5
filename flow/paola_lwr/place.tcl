# Routing layers, also read by the placer's congestion estimate
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Read-data registers in a strip before their buffer's pins
# A read takes up to 5.6 ns of the cycle, so every register behind DOUT is
# held within reach of its pin. Other cells stay out of the strips.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($buffer_halo * $dbu)}]
set depth [expr {round($read_strip_height * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $buffer_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set strip [list [$box xMin] [expr {[$box yMin] - $halo - $depth}] [$box xMax] [expr {[$box yMin] - $halo}]]
  } else {
    set strip [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $depth}]]
  }
  set name [regsub -all {[\\\[\]]} [$inst getName] {}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$strip
  set group [odb::dbGroup_create $region $name]
  set registers 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set register [$sink getInst]
      if {[$sink isInputSignal] && [[$register getMaster] isSequential] && [$register getGroup] eq "NULL"} {
        $group addInst $register
        incr registers
      }
    }
  }
  puts "[$inst getName]: $registers read-data registers in its strip"
}

# Spare clusters, fixed before the cells are spread
source $::env(FLOW_DIR)/spares.tcl

# Global placement
global_placement -timing_driven -density $place_density

# Electrical repair and legal sites
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Gaps in the macro rows, for the count of nets through them
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_master} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set gap_boxes {}
dict for {bottom macros} $rows {
  set row [expr {$bottom > [[$block getDieArea] yMax] / 2 ? "tile" : "playback"}]
  set macros [lsort -integer -index 0 $macros]
  for {set i 1} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros [expr {$i - 1}]] left_x0 left_x1 top
    lassign [lindex $macros $i] right_x0
    lappend gap_boxes ${row}_gap$i [lmap value [list $left_x1 $bottom $right_x0 $top] {expr {$value / double($dbu)}}]
  }
}

source $::env(FLOW_DIR)/place_report.tcl
