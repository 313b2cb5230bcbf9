set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set width [$diode getWidth]

set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$diode getHeight], [$pin yMin]))}]
  set inst [odb::dbInst_create $block $diode diode_[string map {[ _ ] {}} [$bterm getName]]]
  # a port's net is kept from repair, but takes its diode
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}
puts "flow: input diodes $count"
