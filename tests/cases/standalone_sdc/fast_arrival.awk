# Bad input for the SDC check: the slow corner's arrivals with the fast corner's values
# awk -f fast_arrival.awk FAST.arrivals.tsv SLOW.arrivals.tsv
BEGIN { FS = OFS = "\t" }

NR == FNR {
  if ($1 == "reference") {
    early[$3] = $4
    late[$3] = $5
  }
  next
}

$1 == "reference" && ($3 in early) {
  $4 = early[$3]
  $5 = late[$3]
  replaced++
}

{ print }

END {
  if (replaced == 0) {
    print "fast_arrival.awk: no reference arrival replaced" > "/dev/stderr"
    exit 1
  }
}
