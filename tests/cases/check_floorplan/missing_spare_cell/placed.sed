# a pair channel's group without its second delay cell
/^    - spare_pair1_15 /d
s/ ( spare_pair1_15 A )//
