# the landing strip's groups, their leaves and leaf registers 140 um higher in the strip, too far from the
# encoder outputs' hold buffer beside the partition row
$2 ~ /^(spare_landing|clkleaf_spare_landing|u_landing\.landing)/ && $5 == "PLACED" { $8 += 140000 }
{ print }
