# Bank and drain logic in their bands
#
# Each band holds the registers of its owners' hierarchy and every cell whose
# fanout ends only at them or at their macros, so the read-modify-write logic
# stays beside the bank pins and the drain beside the south edge. The placer
# keeps other cells out of a region, so the cones must be whole, and the
# front end cannot spill into the bands. The read-issue registers stay with
# the front end: the steering logic runs straight into their address compare,
# and the way round the corridor to the lower band is over 1.5 mm.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($bank_halo * $dbu)}]
set core [$block getCoreArea]

source $::env(FLOW_DIR)/bands_common.tcl

# Banks from north to south; each pair shares the band between them
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [list [[$inst getBBox] yMin] $inst]
  }
}
set banks [lmap bank [lsort -integer -decreasing -index 0 $banks] {lindex $bank 1}]

# Bands: name, box and owners
set bands {}
foreach {upper lower} $banks band {band_a band_b} {
  set owners [lmap bank [list $upper $lower] {regsub {^((?:[^.\\]|\\.)+)\..*} [$bank getName] {\1.}}]
  lappend bands $band [list [$core xMin] [expr {[[$lower getBBox] yMax] + $halo}] \
    [$core xMax] [expr {[[$upper getBBox] yMin] - $halo}]] $owners
}
set south_bank [[lindex $banks end] getBBox]
lappend bands drain_band [list [$core xMin] [$core yMin] [$core xMax] \
  [expr {[$south_bank yMin] - $halo}]] $drain_owners
set band_owners {}
foreach {band box owners} $bands {
  lappend band_owners {*}$owners
}

foreach {band box owners} $bands {
  set region [odb::dbRegion_create $block $band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  odb::dbGroup_create $region $band
}
puts "bands: [fill_bands] cells"
