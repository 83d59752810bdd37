#!/bin/bash
# Join of flow and sign-off slacks on good and bad inputs
set -uo pipefail
python=${1:-python3}
cases=tests/cases/correlate
logs=${CORRELATE_TEST_LOGS:-build/tests/correlate}
mkdir -p "$logs"

join="$python scripts/correlate.py --level gw_slice --modes func --corners slow --count 3"

# Join the good case, which must pass
echo "Joining the good case"
if ! $join --flow $cases/good/flow --signoff $cases/good/signoff/gw_slice --out "$logs/good.tsv" > "$logs/good.log" 2>&1; then
  echo "FAILED correlate test: the good case failed; log $logs/good.log"
  tail -5 "$logs/good.log"
  exit 1
fi
grep "^gw_slice:" "$logs/good.log"

# Join each bad case, which must fail with its own reason
expect=scripts/checks/expect_failure.sh
$expect "$logs" correlate "line 4 has no slack" \
  $join --flow $cases/good/flow --signoff $cases/bad_line/signoff/gw_slice --out "$logs/bad_line.tsv" || exit 1
$expect "$logs" correlate "has no setup slack for u_lookup.u_locator.longest_q[8]" \
  $join --flow $cases/missing_endpoint/flow --signoff $cases/good/signoff/gw_slice --out "$logs/missing_endpoint.tsv" || exit 1
$expect "$logs" correlate "has no end line" \
  $join --flow $cases/good/flow --signoff $cases/unfinished/signoff/gw_slice --out "$logs/unfinished.tsv" || exit 1
echo "Correlation join on bad inputs: each failed as it should"
