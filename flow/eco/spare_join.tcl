# farthest group of the routed top
set leaves [open [file dirname $build/$::env(PREVIOUS_DB)]/reports/spare_leaves.txt]
set farthest {}
foreach line [split [read $leaves] \n] {
  if {[string match #* $line] || [llength $line] != 7} {
    continue
  }
  if {$farthest eq "" || [lindex $line 4] > [lindex $farthest 4]} {
    set farthest $line
  }
}
close $leaves
if {$farthest eq ""} {
  error "eco: no group in the spare leaf list"
}
lassign $farthest group clock leaf_name loads distance arrival mean
set leaf [$block findNet $leaf_name]
if {$leaf eq "NULL"} {
  error "eco: no leaf net $leaf_name"
}
puts "eco: group $group on $clock, leaf $leaf_name with $loads loads, $distance um away"

# its spare flops
set flops {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [spare_group $inst] eq $group && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    lappend flops $inst
  }
}
if {[llength $flops] != 2} {
  error "eco: group $group has [llength $flops] spare flops"
}

# clock pins from their ties to the leaf
foreach flop $flops {
  $flop setDoNotTouch 0
  lappend used [list $flop "clock joined to $leaf_name" ""]
  move_pin $flop CLK $leaf
}
