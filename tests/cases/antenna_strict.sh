#!/usr/bin/env bash
# Stricter antenna check on drawn inputs

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=build/own_checks/antenna_cases
python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Run the check on one case, which must end as given, with a line that matches
expect() {
  local name=$1 wanted=$2 pattern=$3
  echo "=== $name"
  KLAYOUT_PYTHON=$python bash scripts/check_antenna_strict.sh "$out/$name.gds" "$name" "$out/reports" \
    > "$out/$name.log" 2>&1
  local status=$?
  local ended=pass
  [ "$status" -ne 0 ] && ended=fail
  if [ "$ended" = "$wanted" ] && grep -Eq "$pattern" "$out/$name.log"; then
    grep -E "$pattern" "$out/$name.log" | head -n 2
    echo "pass: $name ($ended, exit $status)"
    passed=$((passed + 1))
  else
    tail -n 20 "$out/$name.log"
    echo "FAIL: $name (wanted $wanted with /$pattern/, got exit $status)"
    failed=$((failed + 1))
  fi
}

# Draw the inverters and their wires
"$python" tests/cases/antenna_wires.py "$out" || { echo "FAIL: cannot draw the antenna cases"; exit 1; }

expect antenna_long_wire fail "^OVER: Ant.b_Metal1 2 items"
expect antenna_diode_above fail "^OVER: Ant.b_Metal1 2 items"
expect antenna_short_wire pass "^PASS: antenna_short_wire has no antenna item in 31 rules"
expect antenna_missing_gds fail "^FAIL: cannot read"

# Give the check a kit whose antenna deck has no diode rule
mkdir -p "$out/kit/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
grep -v "has_diode" "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc" \
  > "$out/kit/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
cp "$out/antenna_long_wire.gds" "$out/antenna_other_deck.gds"
PDK_ROOT=$out/kit expect antenna_other_deck fail "^FAIL: the kit's antenna deck has changed"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
