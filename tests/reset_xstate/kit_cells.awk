# -----------------------------------------------------------------------------
# kit_cells.awk  Kit cell models that the RTL instantiates
# -----------------------------------------------------------------------------

BEGIN {
  count = split(cells, names, " ")
  for (i = 1; i <= count; i++) {
    wanted[names[i]] = 1
  }
}

/^module / {
  name = $2
  sub(/\(.*/, "", name)
  keep = (name in wanted) && !(name in found)
  if (keep) {
    found[name] = 1
  }
}

# Every primitive goes along, once, because the cells build on them
/^primitive / {
  name = $2
  sub(/\(.*/, "", name)
  keep = !(name in found)
  if (keep) {
    found[name] = 1
  }
}

keep {
  print
}

/^(endmodule|endprimitive)/ {
  keep = 0
}

END {
  for (name in wanted) {
    if (!(name in found)) {
      print "kit_cells.awk: no model of " name > "/dev/stderr"
      missing = 1
    }
  }
  exit missing
}
