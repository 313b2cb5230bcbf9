# bit 0 moved to the other tie of its pair, as a revision change does, on a top whose RTL reads the old value
/^u_north\.g_revision\[0\]\.u_cell\.u_\(low\|high\),/{
  s/,yes,\([^,]*,[^,]*,[^,]*\),[^,]*$/,moved,\1,/
  s/,no,\([^,]*,[^,]*,[^,]*\),$/,yes,\1,revision_bit0/
  s/,moved,/,no,/
}
