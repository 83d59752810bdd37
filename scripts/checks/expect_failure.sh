#!/bin/bash
# Run a check on a bad input and expect it to fail
set -uo pipefail
logs=$1
check=$2
phrase=$3
shift 3

log=$logs/$check.$(date +%s%N).log
echo "Expecting $check to fail with: $phrase"
"$@" > "$log" 2>&1
status=$?
line=$(grep -m1 "^FAILED $check: " "$log")
if [ $status -eq 0 ]; then
  echo "  the check passed on its bad input; log $log"
  exit 1
fi
if [ -z "$line" ] || [[ $line != *"$phrase"* ]]; then
  echo "  the check failed for another reason; log $log"
  tail -5 "$log" | sed 's/^/    /'
  exit 1
fi
echo "  $line"
