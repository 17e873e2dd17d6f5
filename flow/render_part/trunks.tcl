# One trunk a band for the static and reset nets
# Each band's loads, and those outside the bands, move behind a buffer of
# their own at their middle, so the repair builds every tree inside its band
# and a single net per band uses the corridor. The port net then drives only
# the trunks and is kept out of the repair, which would chain slew buffers
# along it.
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
foreach port $band_trunk_ports {
  set net [[$block findBTerm $port] getNet]
  unset_dont_touch [get_nets [$net getName]]
  foreach {band box owners} [concat $bands {front {} {}}] {
    set group [expr {$band eq "front" ? "NULL" : [$block findGroup $band]}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getGroup] eq $group} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      continue
    }
    set trunk [odb::dbInst_create $block $trunk_master ${port}_${band}_buffer]
    set trunk_net [odb::dbNet_create $block ${port}_${band}]
    [$trunk findITerm A] connect $net
    [$trunk findITerm X] connect $trunk_net
    set x 0
    set y 0
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $trunk_net
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $trunk setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $trunk setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $trunk
    }
    puts "$port: [llength $loads] loads of $band behind [$trunk getName]"
  }
  set_dont_touch [get_nets [$net getName]]
}
