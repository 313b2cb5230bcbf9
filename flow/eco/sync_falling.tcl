# Revision 3: CONTROL bit 1 (sync_falling) selects the falling edge of the sampled strobe. The bit's
# register, its write path, the polarity of both sampled values and the bit's read-back are spare
# cells of the north strip, found by query from the registers they join.
set revision 0x03

# The touched nets keep below Metal5, so that the change leaves Metal5 and Via4 as released and a
# mask order needs two masks fewer.
set change_layers Metal2-Metal4

# registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![is_spare $inst] && [regexp {^(.*)\$} $name -> rtl]} {
    dict set registers $rtl $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  dict get $::registers $name
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no output"
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the register behind a net, through buffers, and through inverters too if asked
proc source_register {net {inverters 0}} {
  set inst [driver $net]
  while {$inst ne "NULL" && ([is_buffer $inst] || ($inverters && [string match sg13g2_inv_* [[$inst getMaster] getName]]))} {
    set inst [driver [[$inst findITerm A] getNet]]
  }
  return $inst
}

# the gate inputs that a net reaches through buffers, leaving out register inputs
proc logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    if {[is_buffer $inst]} {
      lappend loads {*}[logic_loads [output_net $inst]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# the gates in a register's data cone, to a depth of logic
proc data_cone {inst depth} {
  set cone {}
  set front [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      set gate [driver $net]
      if {$gate eq "NULL" || [string match sg13g2_sdf* [[$gate getMaster] getName]] || $gate in $cone} {
        continue
      }
      lappend cone $gate
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return $cone
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $pins
}

# the other pin of an and-term: A1 with A2, B1 with B2
proc term_partner {pin} {
  if {![regexp {^([A-Z])([12])$} $pin -> letter index]} {
    error "eco: pin $pin is in no and-term"
  }
  return $letter[expr {3 - $index}]
}

# the leaf of a buffer tree nearest a point that drives pins of one kind
proc nearest_leaf {net pin point} {
  set root $net
  while {[set inst [driver $root]] ne "NULL" && [is_buffer $inst]} {
    set root [[$inst findITerm A] getNet]
  }
  set best {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach tree_net $front {
      foreach iterm [$tree_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_buffer $inst]} {
          lappend next [output_net $inst]
        } elseif {[[$iterm getMTerm] getName] eq $pin && ![is_spare $inst]} {
          set cost [distance [centre $inst] $point]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $tree_net]
          }
        }
      }
    }
    set front $next
  }
  lindex $best 1
}

set sync_enable [register u_north.sync_enable]
set strobe [register u_north.strobe]
set strobe_last [register u_north.strobe_last]
set write_data [register {u_north.u_bridge_core.access_wdata[1]}]
set result_0 [register {u_north.u_bridge_core.result[0]}]
set result_1 [register {u_north.u_bridge_core.result[1]}]

# write path
# Bit 0's next state is an and-or of the write data's bit 0 and the write select; the select is the
# other pin of the write data's term.
set next_state [driver [[$sync_enable findITerm D] getNet]]
set write_select ""
foreach {pin net} [input_pins $next_state] {
  if {[source_register $net] eq [register {u_north.u_bridge_core.access_wdata[0]}]} {
    set write_select [[$next_state findITerm [term_partner $pin]] getNet]
  }
}
if {$write_select eq ""} {
  error "eco: no write select at [$next_state getName]"
}

# read-back
# Bit 0 of CONTROL enters the read data through a gate that ands sync_enable with the offset's
# decode, and the gate after it clears the group when another group is addressed. Bit 1's gate for
# the same group takes that clearing net; its output gets (sync_falling and decode) or-ed in.
set read_term ""
foreach gate [data_cone $result_0 8] {
  if {[is_buffer $gate] || [string match sg13g2_inv_* [[$gate getMaster] getName]]} {
    continue
  }
  foreach {pin net} [input_pins $gate] {
    if {[source_register $net 1] eq $sync_enable} {
      set read_term $gate
      set sync_enable_pin $pin
    }
  }
}
if {$read_term eq "" || ![string match sg13g2_nand2_* [[$read_term getMaster] getName]]} {
  error "eco: no nand2 read term of sync_enable in result\[0\]'s cone"
}
foreach {pin net} [input_pins $read_term] {
  if {$pin ne $sync_enable_pin} {
    set decode $net
  }
}
set group_gate_0 [[lindex [logic_loads [output_net $read_term]] 0] getInst]
set clear ""
foreach {pin net} [input_pins $group_gate_0] {
  if {[catch {term_partner $pin} partner] || [$group_gate_0 findITerm $partner] eq "NULL"} {
    set clear $net
  }
}
set group_gate_1 ""
foreach gate [data_cone $result_1 8] {
  foreach {pin net} [input_pins $gate] {
    if {$net eq $clear} {
      lappend group_gate_1 $gate
    }
  }
}
if {$clear eq "" || [llength $group_gate_1] != 1} {
  error "eco: bit 1's read group is not found by its clearing net"
}
set group_1 [output_net $group_gate_1]
set group_1_loads [logic_loads $group_1]
if {[llength $group_1_loads] != 1} {
  error "eco: bit 1's read group drives [llength $group_1_loads] gates"
}
set group_1_load [lindex $group_1_loads 0]

# the bit's register
set strobe_loads [logic_loads [output_net $strobe]]
set strobe_last_loads [logic_loads [output_net $strobe_last]]
if {[llength $strobe_loads] != 1 || [llength $strobe_last_loads] != 1} {
  error "eco: the sync event does not take each sampled strobe at one gate"
}
set points [list [centre $group_gate_1] [centre [driver $write_select]] [centre $write_data] \
  [centre [[lindex $strobe_loads 0] getInst]] [centre [[lindex $strobe_last_loads 0] getInst]]]
set point [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
  [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
set bit [take_spare [nearest_spare sg13g2_sdfrbpq_1 $point] "CONTROL bit 1 register" u_north.sync_falling]
set polarity [new_net u_north.sync_falling]
join_pin $bit Q $polarity
join_pin $bit RESET_B [nearest_leaf [[$sync_enable findITerm RESET_B] getNet] RESET_B [centre $bit]]

set mux [take_spare [nearest_spare sg13g2_mux2_2 [centre $bit]] "CONTROL bit 1 write path"]
join_pin $mux A0 $polarity
join_pin $mux A1 [output_net $write_data]
join_pin $mux S $write_select
join_pin $mux X [new_net eco_sync_falling_next]
join_pin $bit D [[$mux findITerm X] getNet]

# polarity of both sampled values
foreach load [concat $strobe_loads $strobe_last_loads] name {strobe strobe_last} {
  set gate [$load getInst]
  set pin [[$load getMTerm] getName]
  set xor [take_spare [nearest_spare sg13g2_xor2_1 [centre $gate]] "polarity of the sampled $name"]
  join_pin $xor A [$load getNet]
  join_pin $xor B $polarity
  join_pin $xor X [new_net eco_${name}_polarity]
  move_pin $gate $pin [[$xor findITerm X] getNet]
}

# read-back into bit 1
set group_pin [[$group_1_load getMTerm] getName]
set group_load [$group_1_load getInst]
set term [take_spare [nearest_spare sg13g2_a21oi_2 [centre $group_load]] "CONTROL bit 1 read term"]
join_pin $term A1 $polarity
join_pin $term A2 $decode
join_pin $term B1 $group_1
join_pin $term Y [new_net eco_read_control_1]
set group_clear [take_spare [nearest_spare sg13g2_nor2_2 [centre $group_load]] "CONTROL bit 1 read group"]
join_pin $group_clear A [[$term findITerm Y] getNet]
join_pin $group_clear B $clear
join_pin $group_clear Y [new_net eco_read_group_1]
move_pin $group_load $group_pin [[$group_clear findITerm Y] getNet]

# scan
# The register joins the clk_core chain link that it lengthens least: its SCD takes the net that fed
# the next flop's SCD, and its Q feeds that flop's SCD.
set best {}
foreach inst [dict values $registers] {
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  set link [[$inst findITerm SCD] getNet]
  set previous [source_register $link]
  if {$clocks ne "clk_core" || $previous eq "NULL" || ![string match sg13g2_sdf* [[$previous getMaster] getName]]} {
    continue
  }
  set from [centre [driver $link]]
  set cost [expr {[distance $from [centre $bit]] + [distance [centre $bit] [centre $inst]] - [distance $from [centre $inst]]}]
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost $inst $link $previous]
  }
}
lassign $best cost next link previous
puts [format "eco: chain link %s to %s, %s um longer" [plain_name [$previous getName]] [plain_name [$next getName]] \
  [micron $cost]]
join_pin $bit SCD $link
move_pin $next SCD $polarity
join_pin $bit SCE [nearest_leaf [[$next findITerm SCE] getNet] SCE [centre $bit]]

# revision
# Each bit's loads stay on their net, which changes drivers with the other tie's open net.
for {set index 0} {$index < 8} {incr index} {
  set high [$block findInst "u_north.g_revision\[$index\].u_cell.u_high"]
  set low [$block findInst "u_north.g_revision\[$index\].u_cell.u_low"]
  set high_net [[$high findITerm L_HI] getNet]
  set low_net [[$low findITerm L_LO] getNet]
  set value [expr {[llength [$high_net getITerms]] > 1}]
  if {$value == (($revision >> $index) & 1)} {
    continue
  }
  $high setDoNotTouch 0
  $low setDoNotTouch 0
  leave_pin $high L_HI
  leave_pin $low L_LO
  join_pin $high L_HI $low_net
  join_pin $low L_LO $high_net
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  dict set touched [$high_net getName] open
  if {[info exists revision_layers]} {
    dict set net_layers [$low_net getName] $revision_layers
  }
  puts "eco: ID bit $index from $value to [expr {!$value}]"
}
