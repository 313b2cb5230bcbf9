# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
# Metal1 rails and Metal5 straps both run along the rows, so a strap lies over every rail and the two are
# joined by via stacks every 20.16 um. The stacks are built on Metal4 stripes that are cut back to pads
# afterwards, but for every fifth stripe of each net, which stays whole (100.8 um apart) so that the rows
# are joined inside the partition too. Each stack takes one track on Metal2, Metal3 and Metal4.
set stack_pitch 20.16
define_pdn_grid -name core -pins Metal5
add_pdn_stripe -layer Metal1 -followpins -width 0.44
add_pdn_stripe -layer Metal4 -width 0.40 -pitch $stack_pitch -offset 5.04
add_pdn_stripe -layer Metal5 -width 1.60 -pitch 7.56 -spacing 2.18 -offset 0 -starts_with GROUND -extend_to_boundary
add_pdn_connect -layers {Metal1 Metal4}
add_pdn_connect -layers {Metal4 Metal5}
pdngen

# cut the Metal4 stripes back to the stacks
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set dbu [$block getDbUnitsPerMicron]
set pad_x [expr {round(0.20 * $dbu)}]
set pad_y [expr {round(0.40 * $dbu)}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set stripes {}
    set stacks {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal4} {
        lappend stripes [list [expr {([$box xMin] + [$box xMax]) / 2}] $box]
      } elseif {[$box isVia] && [[[$box getBlockVia] getTopLayer] getName] eq "Metal5"} {
        lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set kept {}
    set index 0
    foreach stripe [lsort -integer -index 0 $stripes] {
      lassign $stripe x box
      if {$index % 5 == 0} {
        lappend kept $x
      } else {
        odb::dbSBox_destroy $box
      }
      incr index
    }
    foreach stack $stacks {
      lassign $stack x y
      if {$x ni $kept} {
        odb::dbSBox_create $swire $metal4 [expr {$x - $pad_x}] [expr {$y - $pad_y}] \
          [expr {$x + $pad_x}] [expr {$y + $pad_y}] STRIPE
      }
    }
  }
}
