# lane 2's lower pair channel group named as a spine group of the 2:1 top
s/spare_pair2a_/spare_spine0_/g
