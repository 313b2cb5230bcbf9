# the bridge's select register 240 um east of its pin, past the bus's reach
/^    - u_bridge\.hsel /s/( 30000 /( 270000 /
