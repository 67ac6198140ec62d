# ====================================================================
# scan_bad_chains.awk
# Chain list with one swap and one flop short
# ====================================================================

# Chain 3 swaps positions 100 and 101, and chain 7 loses its last flop.
# Every other line passes through, so the scan shift simulation must
# fail on exactly these two chains.

BEGIN {
  FS = OFS = "\t"
}

$1 == 3 && $3 == 100 {
  held = $4
  next
}

$1 == 3 && $3 == 101 {
  print $1, $2, 100, $4
  print $1, $2, 101, held
  next
}

$1 == 7 {
  if (last != "") {
    print last
  }
  last = $0
  next
}

{
  print
}
