# The die grows to 3300 x 1720 um, so its aspect stays within the goal and its area does not. Rows,
# cells and pins above the landing strip rise with the north edge.
$1 == "DIEAREA" { $7 = 3300000; $8 = 1720000 }
$1 == "ROW" && $5 >= 580000 { $5 += 400000 }
{
  for (field = 1; field + 3 <= NF; field++)
    if (($field == "PLACED" || $field == "FIXED") && $(field + 3) >= 580000)
      $(field + 3) += 400000
  print
}
