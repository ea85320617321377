#!/usr/bin/env bash
# Idle power check on bad inputs

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=build/own_power/cases
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Run a check that must end as given, with a line that matches
expect() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  echo "=== $name"
  "$@" > "$out/$name.log" 2>&1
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

# Hold idle power to 1% of peak
full=$out/bound_one_percent
expect bound_one_percent fail "^FAIL: idle standard-cell power is above 1% of peak: [0-9.]+% at the typ corner and [0-9.]+% at the slow corner" \
  env POWER_BUILD="$full" IDLE_POWER_BOUND=1 bash scripts/idle_power.sh

# Give a bound that is not a number
expect bound_not_number fail "^FAIL: bound 'fifteen' is not a percentage" \
  env POWER_BUILD="$out/bound_not_number" IDLE_POWER_BOUND=fifteen bash scripts/idle_power.sh

# Point the chip build at a folder without a netlist
mkdir -p "$out/no_chip"
expect missing_netlist fail "^FAIL: cannot read $out/no_chip/6_final.v" \
  env POWER_BUILD="$out/missing_netlist" CHIP_BUILD="$out/no_chip" bash scripts/idle_power.sh

# Ask for a corner that has no views
expect unknown_corner fail "^FAIL: corner 'hot' is not one of" \
  env POWER_BUILD="$out/unknown_corner" POWER_CORNERS="typ hot" bash scripts/idle_power.sh

# Point the chip build at a folder without the slow corner's SPEF
mkdir -p "$out/no_slow_spef"
for file in "${CHIP_BUILD:-build/chip}"/6_final.v "${CHIP_BUILD:-build/chip}"/6_final.spef; do
  ln -sf "$(realpath "$file")" "$out/no_slow_spef/"
done
expect missing_slow_spef fail "^FAIL: cannot read $out/no_slow_spef/6_final.slow.spef" \
  env POWER_BUILD="$out/missing_slow_spef" CHIP_BUILD="$out/no_slow_spef" bash scripts/idle_power.sh

# Leave out the simulator command
expect no_simulator fail "^FAIL: SIM_SAIF_BUILD is not set" \
  env -u SIM_SAIF_BUILD POWER_BUILD="$out/no_simulator" bash scripts/idle_power.sh

# The remaining cases start from the activity of the full run
if [ ! -s "$full/chip_workload.saif" ] || [ ! -s "$full/chip_idle.saif" ]; then
  echo "FAIL: $full has no SAIF files, so the activity cases cannot run"
  failed=$((failed + 1))
  echo "$passed passed, $failed failed"
  exit 1
fi

# Look for still partition clocks in the workload, where they run
expect clocks_at_workload fail "^FAIL: a partition clock toggles" \
  python3 tests/power/part_clocks.py "$full/inputs/ecd_chip.v" "$full/chip_workload.saif" ecd_chip_tb/dut

# Cut the idle activity short
head -n 5000 "$full/chip_idle.saif" > "$out/idle_short.saif"
window_ns=$(awk '$1 == "(DURATION" {print $2 / 1000}' "$full/chip_idle.saif")
expect saif_cut_short fail "the file ends inside a group" \
  python3 tests/power/saif_window.py "$out/idle_short.saif" "$out/idle_short_cut.saif" 0 "$window_ns" ecd_chip_tb/dut

# Ask for a scope that is not in the file
expect saif_wrong_scope fail "no instance ecd_part_tb/dut" \
  python3 tests/power/saif_window.py "$full/chip_idle.saif" "$out/idle_scope.saif" 0 "$window_ns" ecd_part_tb/dut

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
