# bit 1 left on neither tie
/^u_north\.g_revision\[1\]\.u_cell\.u_high,/s/,yes,/,no,/
