# Scan flop swap
#
# Every flop whose master has a scan twin in the kit is rebuilt on the twin
# under its own name, because the odb master swap refuses masters with other
# pins. SCE joins the scan enable port. SCD takes the flop's own Q until the
# chains are stitched, so shift holds each flop and no tie cells are added.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set skipped {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[regexp {^sg13g2_dl[hl]} $master_name]} {
      dict incr skipped $master_name
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  set q_net [[$scan_flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block ${name}_q]
    [$scan_flop findITerm Q] connect $q_net
  }
  [$scan_flop findITerm SCD] connect $q_net
  incr swapped
}

puts "scan swap: $swapped flops swapped"
dict for {master count} $skipped {
  puts "scan swap: $count latches of $master left as they are"
}
