# ====================================================================
# spares_bad.awk
# Placed DEF with spares lost in the west and one input left open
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
  gsub(/\( spare_0_inv0 A \) /, "")
  print
}
