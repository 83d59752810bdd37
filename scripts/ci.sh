#!/bin/bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one step, count it, and keep its log
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "CI $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "CI $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "CI $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

# Check that a sign-off run ended without a failure outside the pending list
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/ci/$name"
}

# Check a placement slack report against the target, unless the miss is pending
slack_step() {
  local level=$1
  local mode=$2
  step "slack_${level}_${mode}" scripts/check_slack.sh "build/$level/timing.$mode.txt" "placement_slack_${level}_${mode}"
}

# Lock, design and bench at each level
step lock signoff lock
signoff_step slice_function signoff/gw_slice.toml --only lock,design,bench,mutants
signoff_step top_function signoff/ermenek_gw.toml --only lock,design,bench,mutants

# Flow through placement at each level, with the floorplan checks and the equivalence proofs
step slice_place make slice-place slice-timing check-floorplan
step top_place make top-views top-place top-timing check-floorplan-top
step slice_equiv make slice-equiv
step top_equiv make top-equiv

# Placement slack against 5% of the period
for mode in func mbist; do
  slack_step gw_slice $mode
  slack_step ermenek_gw $mode
done

# Constraints and taps of each placed level
signoff_step slice_early signoff/gw_slice.toml --early build/gw_slice/placed.def
signoff_step top_early signoff/ermenek_gw.toml --early build/ermenek_gw/placed.def

if [ $failed -gt 0 ]; then
  echo "CI failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
