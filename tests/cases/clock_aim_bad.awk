# ====================================================================
# clock_aim_bad.awk
# Clock report copy with one figure over its aim
# ====================================================================

# Adds ADD ns to column COLUMN of the row of clock CLOCK
$1 == clock && NF == 8 {
  $column = sprintf("%.3f", $column + add)
}

{
  print
}
