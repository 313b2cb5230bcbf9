proc box_of {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}
}

# macros, the partitions west to east
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "dsl_partition"} {
    lappend partitions [list [lindex [box_of $inst] 0] $inst]
  } elseif {[$master isBlock]} {
    lappend srams $inst
  }
}
set partitions [lmap entry [lsort -real -index 0 $partitions] {lindex $entry 1}]
set sram_north [tcl::mathfunc::max {*}[lmap inst $srams {lindex [box_of $inst] 3}]]

set spare_groups {}

# revision cells
# each bit's net is held to Metal2, so that a new revision moves a via and a Metal2 jog at the row
set revision_cells {u_north.g_revision*.u_cell.u_*}
set revision_layers Metal2

# north strip
# A change at a north port is made with the nearest group, so four groups share the span of the
# north pins, each in the middle of its quarter, at the height of the strip's region.
set strip_region {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[$box yMin] / $dbu >= $sram_north} {
      set strip_region [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
if {![llength $strip_region]} {
  error "spares: no region in the north strip above [format %.2f $sram_north] um"
}
set strip_y [expr {([lindex $strip_region 0] + [lindex $strip_region 1]) / 2}]
source flow/dsl_master/north_pin_order.tcl
lassign [lmap port [list [lindex $north_pin_order 0] [lindex $north_pin_order end]] {
  set box [[$block findBTerm $port] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}] pins_west pins_east
for {set quarter 0} {$quarter < 4} {incr quarter} {
  lappend spare_groups north$quarter [list [expr {$pins_west + ($quarter + 0.5) * ($pins_east - $pins_west) / 4}] \
    $strip_y] clk_core 0
}

# bridge, fabric side
# under the fabric side's port registers, which are fixed at their pins and fill their rows, at the
# middle of the clk_fabric registers
set fabric_x {}
set fabric_south inf
foreach cell [all_registers -clock clk_fabric -edge_triggered -cells] {
  lassign [box_of [sta::sta_to_db_inst $cell]] west south east
  lappend fabric_x [expr {($west + $east) / 2}]
  set fabric_south [expr {min($fabric_south, $south)}]
}
lappend spare_groups bridge [list [expr {[tcl::mathop::+ {*}$fabric_x] / [llength $fabric_x]}] $fabric_south] \
  clk_fabric 0

# landing strip
# One group over each partition, on the top edge of its landing buffers' region. The pair channels'
# groups reach the strip's upper rows, and the encoder outputs' cells beside the partition row, which no
# group above the row reaches within 600 um, lie nearer to it than to a group higher in the strip. Inside
# the region, a kept leaf of the group's own would be moved out of it, over 130 um away.
set index 0
foreach inst $partitions {
  lassign [box_of $inst] west south east
  set buffers [[lindex [[$block findRegion landing$index] getBoundaries] 0] yMax]
  lappend spare_groups landing$index [list [expr {($west + $east) / 2}] [expr {$buffers / double($dbu)}]] clk_core 0
  incr index
}

# pair channels
# Each pair channel holds the registers of both lanes of its macros, each lane under its own half of
# the data pins, so the channel takes a group in the middle of each half. A macro u_pairK holds lanes
# 0 and 1 for even K and lanes 2 and 3 for odd K, the lower lane's bits at A_DIN[0].
# A spare flop brought in to drive A_DIN or A_BM must hold it 0.81 ns after its clock at the slow
# corner: the 256x64's 1.11 ns hold, less the 0.4 ns early SRAM clock, plus the top's 0.10 ns hold
# margin. The flop and one sg13g2_dlygate4sd3_1 give at least 0.77 ns with the early derate, so these
# groups keep the two delay cells of every channel group.
set columns {}
foreach inst $srams {
  dict lappend columns [lindex [box_of $inst] 0] $inst
}
foreach column_x [lsort -real [dict keys $columns]] {
  set stack [lsort -real -index 1 [lmap inst [dict get $columns $column_x] {list $inst [lindex [box_of $inst] 1]}]]
  foreach channel {a b} lower {0 2} {
    set below [lindex $stack $lower 0]
    set above [lindex $stack [expr {$lower + 1}] 0]
    lassign [box_of $below] west south east north
    set y [expr {($north + [lindex [box_of $above] 1]) / 2}]
    regexp {u_pair(\d+)} [$below getName] -> pair
    set first_lane [expr {2 * ($pair % 2)}]
    set first_bit [[$below findITerm {A_DIN[0]}] getBBox]
    set first_west [expr {([$first_bit xMin] + [$first_bit xMax]) / 2.0 / $dbu < ($west + $east) / 2}]
    foreach half {0 1} {
      set lane [expr {$first_lane + ($half == $first_west)}]
      set x [expr {$west + (2 * $half + 1) * ($east - $west) / 4}]
      lappend spare_groups pair$lane$channel [list $x $y] clk_core 1
    }
  }
}
