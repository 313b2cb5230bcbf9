# the strobe first on the north edge, west of the bus, with its buffer and register, in an order that
# names it first
/^    - sync_strobe /s/( 215040 /( 30000 /
/^    - port_strobe /s/( 214080 /( 29040 /
/^    - u_north\.strobe /s/( 206640 /( 21600 /
