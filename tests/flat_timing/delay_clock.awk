# -----------------------------------------------------------------------------
# delay_clock.awk  Buffer chain into one placement's clock pin
# -----------------------------------------------------------------------------

!declared && /^ *wire / {
  for (stage = 1; stage <= stages; stage++)
    print " wire bad_clock_" stage ";"
  declared = 1
}

$1 == master && $2 == placement {
  inside = 1
}

inside {
  start = index($0, "." pin "(")
  if (start) {
    head = substr($0, 1, start + length(pin) + 1)
    rest = substr($0, start + length(pin) + 2)
    source = substr(rest, 1, index(rest, ")") - 1)
    $0 = head "bad_clock_" stages substr(rest, index(rest, ")"))
    spliced = 1
  }
  if (index($0, ");"))
    inside = 0
}

/^endmodule/ && spliced {
  net = source
  for (stage = 1; stage <= stages; stage++) {
    print " " cell " bad_delay_" stage " (.A(" net "), .Y(bad_clock_" stage "));"
    net = "bad_clock_" stage
  }
}

{
  print
}
