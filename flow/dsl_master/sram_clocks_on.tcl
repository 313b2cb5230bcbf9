# sram taps
foreach inst $srams {
  set bank [lindex [split [$inst getName] .] 0]
  set gate [$block findInst $bank.u_command_gate.u_cell]
  set net [[$gate findITerm CLK] getNet]
  [$inst findITerm A_CLK] connect $net
  dict lappend tapped $net $inst
}

# A leaf that feeds the command gates of a column's banks passes the fanout limit once their SRAMs
# join it. Their SRAMs then take a copy of the leaf buffer beside it, driven from the same net, so
# they keep its arrival.
dict for {net insts} $tapped {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads <= 8} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_srams]
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  set sram_net [odb::dbNet_create $block [$net getName]_srams]
  $sram_net setSigType CLOCK
  [$copy findITerm X] connect $sram_net
  foreach inst $insts {
    [$inst findITerm A_CLK] connect $sram_net
  }
  $copy setLocation {*}[$leaf getLocation]
  $copy setPlacementStatus PLACED
}
