#!/usr/bin/env bash
# Clock slew check on bad inputs

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=build/own_checks/clock_slew_cases
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Run the check, which must end as given with the pattern in its output
expect() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  echo "=== $name"
  make --no-print-directory check-clock-slew CLOCK_SLEW_OUT="$out/$name" "$@" > "$out/$name.log" 2>&1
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

# Ask for a limit that the tree does not meet
expect low_limit fail "clock_slew: [0-9]+ clock pins over 50 ps" CLOCK_SLEW_LIMIT_PS=50

# Take a layout folder without parasitics
mkdir -p "$out/no_spef"
expect no_spef fail "cannot stat|No such file" CLOCK_SLEW_BUILD="$out/no_spef"

echo "clock slew cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
