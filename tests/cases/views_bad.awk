# ====================================================================
# views_bad.awk
# Liberty copy with one setup arc 0.1 ns tighter
# ====================================================================

/^    pin\("pix_data\[5\]"\)/ { pin = 1 }
pin && /^    }$/ { pin = 0 }
pin && /timing_type : setup_rising;/ { setup = 1 }
setup && /^      }$/ { setup = 0 }

setup && /^ *("|values\()/ {
  line = $0
  out = ""
  while (match(line, /-?[0-9]+\.[0-9]+/)) {
    out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 0.1)
    line = substr(line, RSTART + RLENGTH)
  }
  print out line
  next
}

{ print }
