# a pair channel's group without its second delay cell
/^    - spare_pair0b_15 /d
s/ ( spare_pair0b_15 A )//
