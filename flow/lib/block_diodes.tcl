set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]

proc add_diode {name net x y} {
  set x [expr {max([$::core xMin], min([$::core xMax] - [$::diode getWidth], $x))}]
  set y [expr {max([$::core yMin], min([$::core yMax] - [$::diode getHeight], $y))}]
  set inst [odb::dbInst_create $::block $::diode diode_[regsub -all {[^A-Za-z0-9_]} $name _]]
  # a port's net is kept from repair, but takes its diode
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A block's pin meets the top's wires only on its own layer, and the kit's antenna deck counts a driver
# that only a higher metal joins. Each input of a block gets a diode just outside its edge, and each
# gate that a block drives gets one beside it. Inputs on an edge that has no rows outside it, and
# clock inputs, whose tree leaves are at the fanout limit, are left to the block's own diodes.
set inputs 0
set loads 0
set skipped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $diode_blocks} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set north [expr {[$pin yMin] > ([$outline yMin] + [$outline yMax]) / 2}]
      set y [expr {$north ? [$outline yMax] : [$outline yMin] - 1}]
      if {$y < [$core yMin] || $y >= [$core yMax]} {
        incr skipped
        continue
      }
      add_diode [$inst getName]_[[$iterm getMTerm] getName] $net $x $y
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
          continue
        }
        lassign [$gate getLocation] x y
        add_diode [$gate getName]_[[$load getMTerm] getName] $net $x $y
        incr loads
      }
    }
  }
}
puts "flow: block diodes $inputs at inputs, $loads at driven gates, $skipped inputs left to the block"
