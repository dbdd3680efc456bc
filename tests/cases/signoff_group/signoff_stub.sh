#!/bin/sh
# Stand-in for the sign-off command in the tests of scripts/signoff_group.py:
# `signoff_stub.sh run -j N signoff/NAME.toml`. It notes the runs alive at
# its start in STUB_DIR, waits a little and ends as its name says: pass*,
# open* and fail* print that verdict, killed* is killed before it prints one.
name=$(basename "$4" .toml)
mkdir -p "$STUB_DIR/alive"
touch "$STUB_DIR/alive/$name"
ls "$STUB_DIR/alive" | wc -l >> "$STUB_DIR/counts"
echo "threads $3" >> "$STUB_DIR/threads"
sleep 0.5
rm -f "$STUB_DIR/alive/$name"
case "$name" in
  pass*) echo "SIGNOFF PASS $name: 3 passed" ;;
  open*) echo "SIGNOFF OPEN $name (not signed off): 2 passed; open: slack" ;;
  fail*) echo "SIGNOFF FAIL $name: 1 failed" ;;
  killed*) echo "PASS  drc 3 of 3 items passed"; kill -9 $$ ;;
esac
