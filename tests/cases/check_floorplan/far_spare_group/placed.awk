# The south-west group and its leaf moved 90 um north, so the core's south-west corner is farther than
# the limit from every group.
$2 ~ /^(spare_r0c0_|clkleaf_spare_r0c0$)/ && $5 == "PLACED" { $8 += 90000 }
{ print }
