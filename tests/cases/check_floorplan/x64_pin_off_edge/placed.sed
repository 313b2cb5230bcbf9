# the core clock's pin on the east edge
/^    - clk_core + NET/s/+ FIXED ( 360 990360 ) N/+ FIXED ( 2170520 990360 ) N/
