# lane 1's upper pair channel group and its own leaf moved 350 um east, out of the column into the spine
$2 ~ /^(spare_pair1b_|clkleaf_spare_pair1b$)/ && $5 == "PLACED" { $7 += 350000 }
{ print }
