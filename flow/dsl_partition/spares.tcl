# Twelve groups on a 3 x 4 grid, each at the middle of its cell of the core, leave no logic cell
# farther than about 120 um from a group. Every group takes the ungated clk_core.
set core [$block getCoreArea]
set columns 3
set grid_rows 4
set cell_width [expr {double([$core dx]) / $dbu / $columns}]
set cell_height [expr {double([$core dy]) / $dbu / $grid_rows}]
set spare_groups {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {double([$core xMin]) / $dbu + ($column + 0.5) * $cell_width}]
    set y [expr {double([$core yMin]) / $dbu + ($row + 0.5) * $cell_height}]
    lappend spare_groups g[expr {$row * $columns + $column}] [list $x $y] clk_core 0
  }
}
