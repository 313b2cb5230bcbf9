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
# insertion delay, which the tree balances against the top's registers
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8}

foreach inst $srams {
  set bank [lindex [split [$inst getName] .] 0]
  set gate [$block findInst $bank.u_command_gate.u_cell]
  [$inst findITerm A_CLK] connect [[$gate findITerm CLK] getNet]
}
