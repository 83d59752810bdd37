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

# Lock, design, bench, mutants and coverage at each level
step lock signoff lock
signoff_step slice_function signoff/gw_slice.toml --only lock,design,bench,mutants,coverage
signoff_step top_function signoff/ermenek_gw.toml --only lock,design,bench,mutants,coverage

# Slice through placement, with the floorplan checks, its placement slack and early check
step slice_place make slice-place slice-timing check-floorplan
slack_step gw_slice func
slack_step gw_slice mbist
signoff_step slice_early signoff/gw_slice.toml --early build/gw_slice/placed.def

# Slice through detailed routing and repair; the layout checks fail on an unconstrained
# endpoint, an unmatched constraint, an illegal macro, an open supply, an unrouted net,
# a router marker or negative slack that signoff/pending does not list
step slice_route make slice-finish slice-gds
signoff_step slice_layout signoff/gw_slice.toml --only placement,macros,grid,routing,sdc,constrained,slack
step slice_equiv make slice-equiv

# Top through placement on the routed slice's views, then through routing
step top_place make top-views top-place top-timing check-floorplan-top
slack_step ermenek_gw func
slack_step ermenek_gw mbist
signoff_step top_early signoff/ermenek_gw.toml --early build/ermenek_gw/placed.def
step top_route make top-finish top-gds
signoff_step top_layout signoff/ermenek_gw.toml --only placement,macros,grid,routing,sdc,constrained,slack
step top_equiv make top-equiv

if [ $failed -gt 0 ]; then
  echo "CI failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
