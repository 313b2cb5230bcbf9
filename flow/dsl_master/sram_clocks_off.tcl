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
