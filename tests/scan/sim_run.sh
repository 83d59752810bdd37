#!/bin/sh
# Simulation run and verdict

usage() {
  echo "usage: sim_run.sh [--expect-fail PATTERN]... [--timeout SECONDS] NAME LOG PASS_LINE -- COMMAND..." >&2
  exit 2
}

expected=""
limit=900
while [ $# -gt 0 ]; do
  case $1 in
    --expect-fail) [ $# -ge 2 ] || usage; expected="$expected
$2"; shift 2 ;;
    --timeout) [ $# -ge 2 ] || usage; limit=$2; shift 2 ;;
    *) break ;;
  esac
done
[ $# -ge 5 ] && [ "$4" = "--" ] || usage
name=$1
log=$2
pass_line=$3
shift 4

# Run, keeping the whole log and showing the bench's own progress lines
mkdir -p "$(dirname "$log")"
rm -f "$log" "$log.status"
echo "$name: simulating, log in $log"
start=$(date +%s)
{ timeout "$limit" "$@" 2>&1; echo $? > "$log.status"; } | tee "$log" | grep --line-buffered -E '^(SCAN|RESET) ' | sed 's/^/  /'
status=$(cat "$log.status" 2>/dev/null || echo none)
seconds=$(( $(date +%s) - start ))

# Judge the run: exit 0, the pass line, and no failure line
verdict=pass
reason=""
if [ "$status" = 124 ]; then
  verdict=fail
  reason="timed out after $limit s"
elif [ "$status" != 0 ]; then
  verdict=fail
  reason="simulator exit $status"
elif ! grep -q "^$pass_line" "$log"; then
  verdict=fail
  reason="no line '$pass_line' in the log"
elif grep -q -E '^(SCAN FAIL|RESET FAIL|ERROR|FATAL)' "$log"; then
  verdict=fail
  reason="failure lines in the log"
fi

if [ -z "$expected" ]; then
  if [ $verdict = pass ]; then
    echo "PASSED $name in $seconds s"
    exit 0
  fi
  grep -E '^(ERROR|FATAL|.*error:)' "$log" | head -5
  echo "FAILED $name: $reason"
  exit 1
fi

# A run on a broken input passes only when the simulation fails on the expected fault
if [ $verdict = pass ]; then
  echo "FAILED $name: the simulation passed on a broken input"
  exit 1
fi
missing=$(printf '%s\n' "$expected" | while IFS= read -r pattern; do
  [ -z "$pattern" ] || grep -q -E "$pattern" "$log" || echo "$pattern"
done)
if [ -n "$missing" ]; then
  echo "FAILED $name: the simulation failed ($reason), but not with: $missing"
  exit 1
fi
echo "PASSED $name: the simulation failed as expected ($reason) in $seconds s"
exit 0
