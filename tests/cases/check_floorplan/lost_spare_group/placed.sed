# the north-east group left out with its tie nets, while the tree's report still lists it
/^    - spare_r3c2_/d
