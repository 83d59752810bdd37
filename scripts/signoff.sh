#!/bin/bash
# Whole sign-off of both levels, then the project's own checks.
# SIGNOFF_ARGS is passed to each level's run (--release for a release).
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/signoff-logs

# Run one step, count it, and keep its log
step() {
  local name=$1
  shift
  local log=build/signoff-logs/$name.log
  local start=$SECONDS
  echo "signoff $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff $name: passed in $((SECONDS - start)) s, $(grep -h '^SIGNOFF\|^PASSED\|^FAILED' "$log" | tail -1)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

# The slice first, since the top's check of levels reads its verdict
step slice signoff run signoff/gw_slice.toml ${SIGNOFF_ARGS:-}
step top signoff run signoff/ermenek_gw.toml ${SIGNOFF_ARGS:-}

# The project's own checks
step own_checks make own-checks
step scan_shift make scan-sim
step reset make reset-sim

if [ $failed -gt 0 ]; then
  echo "signoff failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
