# -----------------------------------------------------------------------------
# summary.awk  Table of flat timing figures by corner and mode
# -----------------------------------------------------------------------------

FNR == 1 {
  count = split(FILENAME, parts, "/")
  run = parts[count - 1]
  runs[++run_count] = run
  finished[run] = 0
}

/^(PASS|MISS) / {
  if (!(($2) in known)) {
    known[$2] = 1
    items[++item_count] = $2
  }
  cell[$2, run] = $1 == "MISS" ? $3 " MISS" : $3
}

/^flat timing / {
  finished[run] = 1
}

END {
  printf "%-28s", "item"
  for (r = 1; r <= run_count; r++)
    printf " %-16s", runs[r]
  printf "\n"
  for (i = 1; i <= item_count; i++) {
    printf "%-28s", items[i]
    for (r = 1; r <= run_count; r++)
      printf " %-16s", ((items[i], runs[r]) in cell) ? cell[items[i], runs[r]] : "-"
    printf "\n"
  }
  printf "%-28s", "finished"
  for (r = 1; r <= run_count; r++)
    printf " %-16s", finished[runs[r]] ? "yes" : "no"
  printf "\n"
}
