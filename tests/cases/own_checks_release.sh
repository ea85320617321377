#!/usr/bin/env bash
# Release run of the own checks on stand-in checks

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=${OWN_CASES:-build/own_checks/release_cases}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Make stand-in checks that pass or miss, and a pending list
cat > "$out/checks.mk" << 'EOF'
good:
	@echo "PASS: good"
bad:
	@echo "FAIL: bad figure 66.7%"
	@exit 1
EOF
cat > "$out/pending" << 'EOF'
ecd_chip:goals:die_area_um2 a sign-off row, which is no key of the own checks
bad-listed the stand-in miss
EOF

# Run the runner, which must end as given with every pattern in its output
expect() {
  local name=$1 wanted=$2
  shift 2
  local patterns=()
  while [ "$1" != -- ]; do
    patterns+=("$1")
    shift
  done
  shift
  echo "=== $name"
  bash scripts/run_own_checks.sh --pending "$out/pending" --out "$out/$name" "$@" \
    -- make -s -f "$out/checks.mk" > "$out/$name.log" 2>&1
  local status=$?
  local ended=pass
  [ "$status" -ne 0 ] && ended=fail
  local missing=""
  for pattern in "${patterns[@]}"; do
    grep -Eq "$pattern" "$out/$name.log" || missing="$missing /$pattern/"
  done
  if [ "$ended" = "$wanted" ] && [ -z "$missing" ]; then
    grep '^own: [a-z]' "$out/$name.log" | grep -v '^own: ===' | tail -n 4
    echo "pass: $name ($ended, exit $status)"
    passed=$((passed + 1))
  else
    tail -n 20 "$out/$name.log"
    echo "FAIL: $name (wanted $wanted, got exit $status, missing$missing)"
    failed=$((failed + 1))
  fi
}

# An unlisted miss fails the run, and the checks after it still run
expect unlisted_miss fail '^own: bad +FAIL \(' '^own: good +PASS \(' '^own: FAIL: 1 of 2' -- bad good

# Side by side, an unlisted miss still fails and every check still runs
expect parallel_miss fail '^own: bad +FAIL \(' '^own: good +PASS \(' '^bad: FAIL: bad figure' '^own: FAIL: 1 of 2' \
  -- --jobs 2 bad good

# A miss under another key, or under a sign-off row's key, is not listed
expect other_key fail '^own: bad +FAIL \(' -- bad=eco-utilization good
expect signoff_key fail '^own: bad +FAIL \(' -- bad=ecd_chip:goals:die_area_um2

# A check that cannot run fails
expect no_target fail '^own: absent +FAIL \(' -- good absent

# A miss under its pending key passes, and so does a check that passes
expect listed_miss pass '^own: bad +FAIL listed in .* under key bad-listed' '^own: good +PASS \(' \
  '^own: PASS: every check' -- bad=other,bad-listed good
expect listed_pass pass '^own: good +PASS, while .* still lists bad-listed' -- good=bad-listed

# The slack check on routed reports misses on a negative slack and on missing reports
echo "=== slack_routed"
mkdir -p "$out/routed"
for kind in setup hold; do
  for scene in slow fast slow_shift fast_shift; do
    printf '                                     0.250   slack (MET)\n' > "$out/routed/eco.$kind.$scene.rpt"
  done
done
printf '                                    -0.120   slack (VIOLATED)\n' >> "$out/routed/eco.setup.slow.rpt"
rm "$out/routed/eco.hold.fast_shift.rpt"
python3 scripts/check_slack.py --pending "$out/pending" --routed "ecd_chip=$out/routed/eco" > "$out/slack_routed.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q '^FAIL: ecd_chip routed setup slack, slow (worst -0.120 ns' "$out/slack_routed.log" \
    && grep -q '^FAIL: ecd_chip routed hold slack, fast_shift (no path slack' "$out/slack_routed.log" \
    && grep -q '^6 passed, 2 failed' "$out/slack_routed.log"; then
  grep -E '^(FAIL|[0-9]+ passed)' "$out/slack_routed.log"
  echo "pass: slack_routed (fail, exit $status)"
  passed=$((passed + 1))
else
  cat "$out/slack_routed.log"
  echo "FAIL: slack_routed (wanted two misses, got exit $status)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
