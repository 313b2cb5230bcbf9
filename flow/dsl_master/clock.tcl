set block [ord::get_db_block]

# srams
# The SRAMs' clock pins are kept off the tree and joined to it afterwards at the clock input of their
# bank's command gate, which runs ahead of the bank's registers by the gate and its subtree. The
# early edge covers part of the slow-corner hold at the SRAM inputs and adds to the read path.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    [$inst findITerm A_CLK] disconnect
    lappend srams $inst
  }
}

# tree
# IHP's Liberty limits fanout to 8, clock nets too; the partitions' clock pins carry their internal
# insertion delay, which the tree balances against the top's registers. The slew aim and the small
# buffer are the partition's, for the same reason.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -max_slew 0.14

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
