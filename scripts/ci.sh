#!/bin/bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status

# Run one step, and keep its log and its result
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "CI $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "passed" > "build/ci/$name.status"
    echo "CI $name: passed in $((SECONDS - start)) s"
  else
    echo "failed" > "build/ci/$name.status"
    echo "CI $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

# Run one step beside the others; steps that run so read only what is built
background() {
  step "$@" &
}

# Check that a sign-off run ended without a failure outside the pending list
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/ci/$name"
}
background_signoff() {
  signoff_step "$@" &
}

# Check a placement slack report against the target, unless the miss is pending
slack_step() {
  local level=$1
  local mode=$2
  step "slack_${level}_${mode}" scripts/check_slack.sh "build/$level/timing.$mode.txt" "placement_slack_${level}_${mode}"
}

# Lock; design, bench, mutants and coverage at each level, the top's beside the flow
step lock signoff lock
background_signoff top_function signoff/ermenek_gw.toml --only lock,design,bench,mutants,coverage
signoff_step slice_function signoff/gw_slice.toml --only lock,design,bench,mutants,coverage

# Slice through placement, with the floorplan checks, its placement slack and early check
step slice_place make slice-place slice-timing check-floorplan
slack_step gw_slice func
slack_step gw_slice mbist
background_signoff slice_early signoff/gw_slice.toml --early build/gw_slice/placed.def

# Slice through detailed routing, repair and ECO; the layout checks fail on an
# unconstrained endpoint, an unmatched constraint, an illegal macro, an open
# supply, an unrouted net, a router marker or negative slack that
# signoff/pending does not list
step slice_route make slice-finish slice-gds
background_signoff slice_layout signoff/gw_slice.toml --only placement,macros,grid,routing,sdc,constrained,slack
step slice_equiv make slice-equiv

# Top through placement on the routed slice's views, then through routing
step top_place make top-views top-place top-timing check-floorplan-top
slack_step ermenek_gw func
slack_step ermenek_gw mbist
background_signoff top_early signoff/ermenek_gw.toml --early build/ermenek_gw/placed.def
step top_route make top-finish top-gds

# The top's layout checks in two runs side by side, since each run takes its
# tools one at a time: timing and the constraint audits, which share the
# timing runs of every mode and corner; and the layout itself. A third run
# beside them would pass the machine's memory (a run and its tool take up to
# 22 GB at the top).
background_signoff top_timing signoff/ermenek_gw.toml --only slack,sdc,constrained
background_signoff top_layout signoff/ermenek_gw.toml --only placement,macros,grid,routing
background top_equiv make top-equiv
wait

# Every step has left its result
steps=(lock top_function slice_function slice_place slack_gw_slice_func slack_gw_slice_mbist slice_early
  slice_route slice_layout slice_equiv top_place slack_ermenek_gw_func slack_ermenek_gw_mbist top_early
  top_route top_timing top_layout top_equiv)
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
if [ $failed -gt 0 ]; then
  echo "CI failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
