source flow/dsl_master/pins.tcl

# The released packing sets each port register under its pins from the west, so with the last pins a
# pitch and a site inside the core's east edge a register there can be pushed past it at the width of
# its scan twin. Such a register moves to the row nearest the strip's top whose east end is free.
set core [$block getCoreArea]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend fixed $inst
  }
}
foreach inst $fixed {
  set twin [[ord::get_db] findMaster [string map {dfrbpq sdfrbpq} [[$inst getMaster] getName]]]
  set width [$twin getWidth]
  if {[[$inst getBBox] xMin] + $width <= [$core xMax]} {
    continue
  }
  set x [expr {[$core xMax] - $width}]
  for {set row 0} {$row < 16} {incr row} {
    set y [expr {round(($core_top - (3 + $row) * $row_height) * $dbu)}]
    set free 1
    foreach other $fixed {
      set other_box [$other getBBox]
      set other_twin [[ord::get_db] findMaster [string map {dfrbpq sdfrbpq} [[$other getMaster] getName]]]
      if {$other ne $inst && [$other_box yMin] == $y && [$other_box xMin] + [$other_twin getWidth] > $x} {
        set free 0
      }
    }
    if {$free} {
      $inst setPlacementStatus PLACED
      $inst setOrient [[dict get $rows $y] getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      puts [format "floorplan: %s set back inside the core's east edge, row %d" [$inst getName] $row]
      break
    }
  }
  if {!$free} {
    error "floorplan: no row for [$inst getName] inside the core's east edge"
  }
}
