# the partition's wr_valid wire, a thousand times its extracted resistance and capacitance
BEGIN { factor = 1000 }
$1 == "*NAME_MAP" { mapping = 1 }
mapping && $2 == "wr_valid" { target = $1 }
$1 == "*PORTS" || $1 == "*D_NET" { mapping = 0 }
$1 == "*D_NET" { inside = ($2 == target) }
inside && $1 == "*D_NET" { $3 *= factor }
inside && $1 ~ /^[0-9]+$/ { $NF *= factor }
$1 == "*END" { inside = 0 }
{ print }
