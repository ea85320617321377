#!/usr/bin/env bash
# Flow prediction check on bad inputs

set -u -o pipefail
cd "$(dirname "$0")/../.."

prefix=${PREDICTION_PREFIX:-build/chip/6_final}
run=${PREDICTION_RUN:-build/signoff/ecd_chip}
out=build/own_checks/flow_prediction_cases
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Run the check, which must end as given with the pattern in its output
expect() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  echo "=== $name"
  python3 scripts/check_flow_prediction.py "$@" > "$out/$name.log" 2>&1
  local status=$?
  local ended=pass
  [ "$status" -ne 0 ] && ended=fail
  if [ "$ended" = "$wanted" ] && grep -Eq "$pattern" "$out/$name.log"; then
    echo "pass: $name ($ended, exit $status)"
    passed=$((passed + 1))
  else
    tail -n 12 "$out/$name.log"
    echo "FAIL: $name (wanted $wanted with /$pattern/, got exit $status)"
    failed=$((failed + 1))
  fi
}

# Check the layout as it stands
expect as_built pass "^PASS: the flow's final slack predicts" "$prefix" "$run/report.json"

# Lower sign-off's worst hold by 50 ps, which leaves the flow optimistic
python3 - "$run/report.json" "$out/lower_hold.json" << 'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["hold_slack_ns"] -= 0.050
json.dump(report, open(sys.argv[2], "w"))
PYTHON
expect lower_hold fail "^hold: worst .* flow optimistic" "$prefix" "$out/lower_hold.json"

# Drop a figure from the report
python3 - "$run/report.json" "$out/no_figure.json" << 'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
del report["figures"]["setup_slack_shift_slow_1p08V_125C_ns"]
json.dump(report, open(sys.argv[2], "w"))
PYTHON
expect no_figure fail "gives no figure setup_slack_shift_slow" "$prefix" "$out/no_figure.json"

# Take path reports without any slack
mkdir -p "$out/empty"
for check in setup hold; do
  for scene in slow fast slow_shift fast_shift; do
    echo "No paths found." > "$out/empty/6_final.$check.$scene.rpt"
  done
done
expect no_paths fail "^FAIL: no path slack in" "$out/empty/6_final" "$run/report.json"

echo "flow prediction cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
