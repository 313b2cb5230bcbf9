# the north-east group left out with its nets and clock pins
/^    - spare_r3c2_/d
s/ ( spare_r3c2_[0-9]* CLK )//g
