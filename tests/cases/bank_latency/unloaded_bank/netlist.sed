# the read-data register of bank 9 never loads, so its word is missing from every response of quad 2
s/\.GATE(\\u_bank9\.read_pending )/.GATE(1'b0)/
