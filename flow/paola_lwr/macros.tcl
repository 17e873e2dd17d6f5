# Partitions by master, u_part0 to the west
set block [ord::get_db_block]
set partitions {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    lappend partitions [$inst getName]
  } elseif {$master eq $buffer_master} {
    lappend buffers $inst
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != [llength $partition_x]} {
  error "found [llength $partitions] instances of $partition_master, expected [llength $partition_x]"
}
foreach name $partitions x $partition_x {
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
  puts "partition $name at $x $partition_y R0"
}

# Macro rows from the die's edges and the buffer's height
set dbu [$block getDbUnitsPerMicron]
set buffer_height [expr {[[[ord::get_db] findMaster $buffer_master] getHeight] / double($dbu)}]
set partition_height [expr {[[[ord::get_db] findMaster $partition_master] getHeight] / double($dbu)}]
set playback_row_y $macro_row_margin
set tile_row_y [format %.2f [expr {[lindex $die_area 3] - $macro_row_margin - $buffer_height}]]
set south_band [expr {$partition_y - $playback_row_y - $buffer_height}]
set north_band [expr {$tile_row_y - $partition_y - $partition_height}]
puts [format "bands: south %.2f um, north %.2f um, tile row at %.2f" $south_band $north_band $tile_row_y]
if {$north_band < $north_band_least} {
  error [format "north band of %.2f um is under its least height of %.2f um" $north_band $north_band_least]
}

# Partition that a buffer's read data reaches through at most a few cells
proc reached_partition {inst depth} {
  global partition_master
  if {[[$inst getMaster] getName] eq $partition_master} {
    return [$inst getName]
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal]} {
        set found [reached_partition [$sink getInst] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Tile buffers above the partition that they feed, pins south
set playback {}
set tile_count 0
foreach inst $buffers {
  set partition [reached_partition $inst 3]
  if {$partition eq ""} {
    lappend playback [$inst getName]
    continue
  }
  set x [lindex $buffer_x [lsearch -exact $partitions $partition]]
  place_macro -macro_name [$inst getName] -location [list $x $tile_row_y] -orientation R0 -exact
  puts "tile buffer [$inst getName] at $x $tile_row_y R0, feeding $partition"
  incr tile_count
}

# Playback buffers in the south row, pins north
set playback [lsort -dictionary $playback]
if {$tile_count != [llength $buffer_x] || [llength $playback] != [llength $buffer_x]} {
  error "found $tile_count tile and [llength $playback] playback buffers, expected [llength $buffer_x] of each"
}
foreach name $playback x $buffer_x {
  place_macro -macro_name $name -location [list $x $playback_row_y] -orientation MX -exact
  puts "playback buffer $name at $x $playback_row_y MX"
}

# Rows clear of the macros and halos
cut_rows -halo_width_x $row_cut_x -halo_width_y $buffer_halo
