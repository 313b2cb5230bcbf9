# the placed DEF holds no clock tree, which the tree stage's DEF does
s/clknet_/clkplaced_/g
