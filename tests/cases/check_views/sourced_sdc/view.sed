# the view counts its budgets from sign-off's helper again
/^create_clock/i source /opt/signoff/sdc.tcl
