# Band membership by ownership of logic cones
#
# A band is a region whose owners are hierarchy prefixes. A cell belongs to
# its owner's band if its name carries the prefix, or if it is logic whose
# outputs reach cells of that one owner alone. The placer keeps other cells
# out of a region, so the cones must be whole. Cells named by a pattern in
# band_exceptions stay outside.

# Owner of a cell: the top hierarchy of a cell named in a band, or for any
# other logic cell the owners of all the cells that its outputs reach
proc cell_owners {inst} {
  global owner_of band_owners band_exceptions
  set key [$inst getName]
  if {[dict exists $owner_of $key]} {
    return [dict get $owner_of $key]
  }
  dict set owner_of $key [list other]
  foreach owner $band_owners {
    if {[string equal -length [string length $owner] $owner $key]} {
      foreach pattern $band_exceptions {
        if {[string match $pattern $key]} {
          return [list other]
        }
      }
      dict set owner_of $key [list $owner]
      return [list $owner]
    }
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return [list other]
  }
  set owners {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      lappend owners other
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend owners {*}[cell_owners [$sink getInst]]
      }
    }
  }
  set owners [lsort -unique $owners]
  if {![llength $owners]} {
    set owners [list other]
  }
  dict set owner_of $key $owners
  return $owners
}

# Each cell with a single owner joins that owner's band. Run again after
# repairs, so that new ties and buffers stay beside their loads.
proc fill_bands {} {
  global owner_of bands
  set block [ord::get_db_block]
  set owner_of {}
  set groups {}
  foreach {band box owners} $bands {
    foreach owner $owners {
      dict set groups $owner [$block findGroup $band]
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [cell_owners $inst]
    if {[llength $cell] == 1 && [dict exists $groups [lindex $cell 0]]} {
      [dict get $groups [lindex $cell 0]] addInst $inst
      incr count
    }
  }
  return $count
}
