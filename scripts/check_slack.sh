#!/bin/bash
# Placement slack check
set -uo pipefail
report=$1
key=$2

# Hold the worst setup slack to 5% of the 740.7 ps period
limit=-37.0
line=$(grep -m1 '^Setup worst slack' "$report" 2>/dev/null)
if [ -z "$line" ]; then
  echo "no setup slack line in $report"
  exit 1
fi
slack=$(echo "$line" | awk '{print $4}')
if ! [[ $slack =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
  echo "cannot read the slack in: $line"
  exit 1
fi
echo "$report: worst setup slack $slack ps against $limit ps"
if awk -v s="$slack" -v l="$limit" 'BEGIN {exit !(s >= l)}'; then
  exit 0
fi

# Accept a miss only while signoff/pending lists it
if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
  echo "miss listed in signoff/pending: $(grep "^$key[[:space:]]" signoff/pending)"
  exit 0
fi
echo "miss not listed in signoff/pending under $key"
exit 1
