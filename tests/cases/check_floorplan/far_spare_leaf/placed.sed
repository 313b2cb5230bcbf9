# the own leaf of a group placed 200 um west of it
/^    - clkleaf_spare_r2c2 /s/( 386240 /( 186240 /
