# The router repairs antennas on the nets it routes by hopping layers. A net that still breaks the
# rule stops the ECO here, since its diode would need a new round of placement.
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
if {$antennas > 0} {
  error "eco: $antennas nets break the antenna rule after detailed routing"
}
