# ----------------------------------------------------------------------------
# views_reach_check.awk : judges the report of the pin reach route
# ----------------------------------------------------------------------------

function fail(message) {
  print "FAIL views reach: " message
  faults++
}

BEGIN {
  count = split("signal pins|nets|routed nets|overflow edges|router violations|checker violations|wiring faults|unreached pins|route seconds", names, "|")
  for (i = 1; i <= count; i++) {
    wanted[names[i]] = 1
  }
}

/^pin / {
  listed++
  fail($0)
  next
}

{
  value = $NF
  name = $0
  sub(/[ \t]+[^ \t]+[ \t]*$/, "", name)
  if (!(name in wanted) || (name in figure) || value !~ /^[0-9]+(\.[0-9]+)?$/) {
    fail("line " FNR " of " FILENAME " not understood: " $0)
    next
  }
  figure[name] = value
}

END {
  for (i = 1; i <= count; i++) {
    if (!(names[i] in figure)) {
      fail("no figure '" names[i] "' in " FILENAME)
      missing++
    }
  }
  if (missing) {
    exit 1
  }

  pins = figure["signal pins"]
  if (pins == 0) {
    fail("the abstract has no signal pin")
  }
  if (figure["nets"] != pins) {
    fail(figure["nets"] " nets for " pins " pins")
  }
  if (figure["routed nets"] != figure["nets"]) {
    fail(figure["nets"] - figure["routed nets"] " nets without wire")
  }
  split("overflow edges|router violations|checker violations|wiring faults", zeros, "|")
  for (i = 1; i in zeros; i++) {
    if (figure[zeros[i]] != 0) {
      fail(zeros[i] " " figure[zeros[i]])
    }
  }
  if (figure["unreached pins"] != listed + 0) {
    fail(figure["unreached pins"] " unreached pins, " listed + 0 " listed")
  }
  if (faults) {
    exit 1
  }
  printf "PASS views reach: %d of %d pins reached, 0 violations, 0 wiring faults, route %s s\n", \
    figure["routed nets"], pins, figure["route seconds"]
}
