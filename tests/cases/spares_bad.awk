# ====================================================================
# spares_bad.awk
# Placed DEF without the spare clusters west of 1,100 um
# ====================================================================

/^UNITS DISTANCE MICRONS/ {
  units = $4
}

/^ *- spare_[0-9]+_[a-z0-9]+ / && match($0, /FIXED \( -?[0-9]+/) {
  if (substr($0, RSTART + 8, RLENGTH - 8) + 0 < 1100 * units) {
    next
  }
}

{
  print
}
