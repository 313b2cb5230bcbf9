source flow/dsl_master/spare_groups.tcl

# bank channel
# four groups evenly along the channel between the north block's SRAM rows, the spine between the
# middle two
set block_west [tcl::mathfunc::min {*}[lmap box $block_srams {lindex $box 0}]]
set block_east [tcl::mathfunc::max {*}[lmap box $block_srams {lindex $box 2}]]
set block_north [tcl::mathfunc::max {*}[lmap box $block_srams {lindex $box 1}]]
set channel_south [tcl::mathfunc::min {*}[lmap box $block_srams {lindex $box 3}]]
for {set index 0} {$index < 4} {incr index} {
  lappend spare_groups spine$index [list [expr {$block_west + ($index + 0.5) * ($block_east - $block_west) / 4}] \
    [expr {($channel_south + $block_north) / 2}]] clk_core 1
}

# pair channels
# one group in each channel of the two bank columns, at the middle of its SRAMs' width; the upper
# channel's lane select stands at its gap end
foreach column {west east} {
  set srams {}
  foreach box $sram_boxes {
    if {($column eq "west" && [lindex $box 2] <= $row_west) || ($column eq "east" && [lindex $box 0] >= $row_east)} {
      lappend srams $box
    }
  }
  set srams [lsort -real -index 1 $srams]
  set lane [expr {$column eq "west" ? 0 : 3}]
  foreach pair {a b} lower {0 2} {
    lassign [lindex $srams $lower] west south east north
    set upper_south [lindex $srams [expr {$lower + 1}] 1]
    lappend spare_groups pair$lane$pair [list [expr {($west + $east) / 2}] [expr {($north + $upper_south) / 2}]] \
      clk_core 1
  }
}
