# report_path reads one worst path at the slow corner and returns its slack and the delay of its wires,
# taken as the increments at the input pins and ports along it
proc report_path {args} {
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -format full -fields {input_pins} -digits 3 {*}$args
  set text [sta::redirect_string_end]
  set slack ""
  set wire 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+(\S+)} $line -> increment arrival pin kind]} {
      set found [get_pins -quiet $pin]
      if {$kind in {(in) (out)} || ([llength $found] && [get_property $found direction] eq "input")} {
        set wire [expr {$wire + $increment}]
      }
    }
    regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack
  }
  if {$slack eq ""} {
    return [list none 0.0]
  }
  list $slack $wire
}

# stage paths of the control-loop read for the farthest bank of each column
foreach bank {0 3} {
  set lookup [get_cells -quiet {u_north.u_lookup.read_*}]
  set commands [get_cells -quiet "u_bank$bank.command_*"]
  set reads [get_cells -quiet "u_bank$bank.read_data*"]
  set responses [get_cells -quiet {u_lanes.cl_rsp_data*}]
  lassign [report_path -from $lookup -to $commands] slack wire
  puts [format "flow: path bank %d edge 1 to 2, slack %s ns, wires %.3f ns" $bank $slack $wire]
  lassign [report_path -from [get_pins "u_bank$bank.u_sram.u_sram/A_DOUT*"] -to $reads] slack wire
  puts [format "flow: path bank %d edge 3 to 4, slack %s ns, wires %.3f ns" $bank $slack $wire]
  lassign [report_path -from $reads -to $responses] slack wire
  puts [format "flow: path bank %d edge 4 to 5, slack %s ns, wires %.3f ns" $bank $slack $wire]
}

# pin wires of every north interface: the port whose path has the most wire delay
set interfaces {
  ahb {ahb_*}
  control {sync_strobe cl_req_* cl_rsp_valid}
  response {cl_rsp_data*}
  fault {cl_fault*}
}
dict for {interface patterns} $interfaces {
  set worst {none 0.0 0.0}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lassign [report_path -from $port] slack wire
    } else {
      lassign [report_path -to $port] slack wire
    }
    if {$slack ne "none" && ([lindex $worst 0] eq "none" || $wire > [lindex $worst 2])} {
      set worst [list [get_name $port] $slack $wire]
    }
  }
  puts [format "flow: port wires %s, worst %s, slack %s ns, wires %.3f ns" $interface {*}$worst]
}
