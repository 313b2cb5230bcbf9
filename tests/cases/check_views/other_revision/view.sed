# bit 0 moved from its tie-low to its tie-high, as a change to revision 3 does, on a top built from revision 2
/^u_north\.g_revision\[0\]\.u_cell\.u_low,/s/,yes,\([^,]*,[^,]*,[^,]*\),[^,]*$/,no,\1,/
/^u_north\.g_revision\[0\]\.u_cell\.u_high,/s/,no,\([^,]*,[^,]*,[^,]*\),$/,yes,\1,revision_bit0/
