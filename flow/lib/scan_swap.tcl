set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbpq_[12]$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# odb swaps masters only between cells with the same pins, so each flop is made again, in its
# floorplan group if it has one, and where the floorplan placed it
foreach inst $flops {
  set name [$inst getName]
  set master [[ord::get_db] findMaster [string map {dfrbpq sdfrbpq} [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  if {$status ni {NONE UNPLACED}} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
}
puts "flow: scan swap [llength $flops] flops"
