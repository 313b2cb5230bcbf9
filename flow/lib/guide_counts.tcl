# guide_counts counts the nets whose global routes cross each cut and strip line. A cut is
# {name west east y}: a net crosses it where one of its Metal2 or Metal4 guides spans y between west
# and east. A strip is {name south north x}: a net crosses it where one of its Metal3 or Metal5 guides
# spans x between south and north. It sets ::cut_counts and ::strip_counts, ::strip_layers and
# ::strip_rows (guides by strip and layer, and by strip and row) and ::strip_nets (the nets of each
# strip).
proc guide_counts {cuts strips} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::cut_counts [lrepeat [llength $cuts] 0]
  set ::strip_counts [lrepeat [llength $strips] 0]
  set ::strip_layers {}
  set ::strip_rows {}
  set ::strip_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set crossed [lrepeat [llength $cuts] 0]
    set strip_crossed [lrepeat [llength $strips] 0]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {$layer in {Metal3 Metal5}} {
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set west [expr {[$box xMin] / double($dbu)}]
        set east [expr {[$box xMax] / double($dbu)}]
        set index 0
        foreach strip $strips {
          lassign $strip name south north x
          if {$y > $south && $y < $north && $west < $x && $east > $x} {
            lset strip_crossed $index 1
            dict incr ::strip_layers "$index $layer"
            dict incr ::strip_rows "$index [format %.1f $y]"
          }
          incr index
        }
        continue
      }
      if {$layer ni {Metal2 Metal4}} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set south [expr {[$box yMin] / double($dbu)}]
      set north [expr {[$box yMax] / double($dbu)}]
      set index 0
      foreach cut $cuts {
        lassign $cut name west east y
        if {$x > $west && $x < $east && $south < $y && $north > $y} {
          lset crossed $index 1
        }
        incr index
      }
    }
    set ::cut_counts [lmap count $::cut_counts add $crossed {expr {$count + $add}}]
    set ::strip_counts [lmap count $::strip_counts add $strip_crossed {expr {$count + $add}}]
    set index 0
    foreach add $strip_crossed {
      if {$add} {
        dict lappend ::strip_nets $index $net
      }
      incr index
    }
  }
}
