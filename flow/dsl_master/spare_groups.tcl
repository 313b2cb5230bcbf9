proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}
}

proc region_box {name} {
  microns [lindex [[$::block findRegion $name] getBoundaries] 0]
}

# macros
set partition_boxes {}
set sram_boxes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    dsl_partition {
      lappend partition_boxes [microns [$inst getBBox]]
    }
    RM_IHPSG13_1P_256x32_c2_bm_bist {
      lappend sram_boxes [microns [$inst getBBox]]
    }
  }
}
set row_west [tcl::mathfunc::min {*}[lmap box $partition_boxes {lindex $box 0}]]
set row_east [tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 2}]]
set row_top [tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 3}]]

set spare_groups {}

# revision cells
# each bit's net is held to Metal2, so that a new revision moves a via and a Metal2 jog at the row
set revision_cells {u_north.g_revision*.u_cell.u_*}
set revision_layers Metal2

# north strip
# The north port registers stand under their pins along the whole north edge, and a change at a port
# is made with the nearest group, so the four groups share the span of the north pins at the height
# of the strip's region, each in the middle of its quarter.
lassign [region_box north_spine] west south east north
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set pin_xs {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMax] / $dbu >= $die_top - 1.0} {
      lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
set pins_west [tcl::mathfunc::min {*}$pin_xs]
set pins_east [tcl::mathfunc::max {*}$pin_xs]
for {set index 0} {$index < 4} {incr index} {
  lappend spare_groups north$index [list [expr {$pins_west + ($index + 0.5) * ($pins_east - $pins_west) / 4}] \
    [expr {($south + $north) / 2}]] clk_core 0
}

# bridge, fabric side
# The fabric side's port registers are fixed at their pins and fill their rows, so the group stands
# under them, at the middle of the registers on clk_fabric.
set sum_x 0.0
set count 0
set fabric_south inf
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  if {"clk_fabric" in $clocks} {
    lassign [microns [$inst getBBox]] x_min y_min x_max y_max
    set sum_x [expr {$sum_x + ($x_min + $x_max) / 2}]
    set fabric_south [expr {min($fabric_south, $y_min)}]
    incr count
  }
}
lappend spare_groups bridge [list [expr {$sum_x / $count}] $fabric_south] clk_fabric 0

# landing strip
# one group over each partition, between its landing buffers and the north block's SRAMs
set block_srams {}
foreach box $sram_boxes {
  if {[lindex $box 1] > $row_top} {
    lappend block_srams $box
  }
}
set block_south [tcl::mathfunc::min {*}[lmap box $block_srams {lindex $box 1}]]
for {set index 0} {$index < [llength $partition_boxes]} {incr index} {
  lassign [region_box landing$index] west south east north
  lappend spare_groups landing$index [list [expr {($west + $east) / 2}] [expr {($north + $block_south) / 2}]] \
    clk_core 0
}
