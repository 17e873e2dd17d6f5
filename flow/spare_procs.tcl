# Clock tree queries for metal-only changes

# Sinks of a leaf net (register clock pins), or "" if the net is no leaf
proc leaf_sinks {net} {
  set sinks {}
  set driver 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        return ""
      }
      set driver 1
    } elseif {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] findMTerm Q] eq "NULL"} {
      return ""
    } else {
      lappend sinks $iterm
    }
  }
  if {!$driver} {
    return ""
  }
  return $sinks
}

# The first driver above a net that is no tree buffer or inverter, and the
# number of inverters on the way
proc tree_source {net} {
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} {
        return [list port:[[lindex [$net getBTerms] 0] getName] $inverters]
      }
      return [list none $inverters]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return [list [$driver getName] $inverters]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inverters
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no clock source within 64 levels above [$net getName]"
}
