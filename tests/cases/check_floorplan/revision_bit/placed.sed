# bit 1 of the revision joined to its tie-low cell, as revision 0 had it
/^    - u_north\.revision\\\[1\\\] /s/u_high L_HI/u_low L_LO/
