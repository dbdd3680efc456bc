# Bad input for the SDC check: release 1.1's single file, -max delays of the slow file and -min delays of the fast one
# awk -f release_1_1.awk FAST.sdc SLOW.sdc

# the command without its delay value
function key(line) {
  sub(/ [^ ]+ /, " ", line)
  return line
}

NR == FNR {
  if (/^set_(input|output)_delay .* -min /)
    fast[key($0)] = $0
  next
}

/^set_(input|output)_delay .* -min / && (key($0) in fast) {
  print fast[key($0)]
  taken++
  next
}

{ print }

END {
  if (taken == 0) {
    print "release_1_1.awk: no -min delay taken from the fast file" > "/dev/stderr"
    exit 1
  }
}
