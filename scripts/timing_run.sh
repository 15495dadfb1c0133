#!/bin/bash
# ---------------------------------------------------------------------------
# timing_run.sh  One check session with its log and verdict
# ---------------------------------------------------------------------------
# Usage: timing_run.sh LOG COMMAND... ; exits 1 unless the session ends with
# CHECK PASSED and its constraints name nothing that is missing.
log=$1
shift
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?
grep -E '^(FIGURE|FAIL|NOTE|CHECK)' "$log"

# Names in the constraints that match nothing
unmatched=$(grep -c -E 'STA-0363|does nothing' "$log")
if [ "$unmatched" -gt 0 ]; then
  echo "FAIL  constraints  $unmatched constraint lines match nothing (see $log)"
  status=1
fi

# Instances that link to nothing become empty boxes; taps and fill have no
# timing view anyway
boxes=$(grep 'STA-0198' "$log" | grep -c -v -E 'TAPCELL|FILLER|DECAP')
if [ "$boxes" -gt 0 ]; then
  echo "FAIL  netlist  $boxes cell types link to neither a module nor a timing view (see $log)"
  status=1
fi

if [ "$status" -ne 0 ] || ! grep -q '^CHECK PASSED' "$log"; then
  grep -E '^Error|ERROR' "$log" | head -3
  echo "failed: $log"
  exit 1
fi
