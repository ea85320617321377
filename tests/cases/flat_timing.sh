#!/usr/bin/env bash
# Flat timing on bad inputs

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=build/flat_timing/cases
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

if [ -z "${PNR_RUN:-}" ]; then
  echo "FAIL: PNR_RUN is not set; run make check-flat-timing-cases"
  exit 1
fi
for input in build/chip/6_final.v build/chip/6_final.spef build/part/6_final.v build/part/6_final.spef; do
  if [ ! -f "$input" ]; then
    echo "FAIL: $input is missing; run make flow first"
    exit 1
  fi
done

# Run the slow corner with the given settings, which must end as given
expect() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  echo "=== $name"
  env FLAT_CORNER=slow FLAT_OUT="$out/$name" "$@" $PNR_RUN scripts/flat_timing.tcl > "$out/$name.log" 2>&1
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

# Leave the partition netlist out
expect no_part_netlist fail "^FAIL: flat slow: cannot read $out/no_part/6_final.v" \
  FLAT_PART="$out/no_part"

# Give the partition a SPEF with its first net only, then one cut short
mkdir -p "$out/part_no_spef" "$out/part_cut_spef"
ln -s "$(realpath build/part/6_final.v)" "$out/part_no_spef/6_final.v"
ln -s "$(realpath build/part/6_final.v)" "$out/part_cut_spef/6_final.v"
awk '{ print } /^\*END/ { exit }' build/part/6_final.spef > "$out/part_no_spef/6_final.spef"
sed '/^\*NAME_MAP/,$d' build/part/6_final.spef > "$out/part_cut_spef/6_final.spef"
expect part_no_spef fail "^FAIL: flat slow: [0-9]+ drivers with loads have no parasitics" \
  FLAT_PART="$out/part_no_spef"
expect part_cut_spef fail "^FAIL: flat slow: cannot read $out/part_cut_spef/6_final.spef into u_core.u_part0" \
  FLAT_PART="$out/part_cut_spef"

# Ask for the sign-off extraction from a folder without it, and for an unknown one
mkdir -p "$out/no_signoff"
expect no_signoff_spef fail "^FAIL: flat slow: cannot read $out/no_signoff/ecd_chip/parasitics/slow_1p08V_125C.spef" \
  FLAT_EXTRACTION=signoff FLAT_SIGNOFF="$out/no_signoff"
expect unknown_extraction fail "^FAIL: flat slow: FLAT_EXTRACTION is 'spice', not flow or signoff" \
  FLAT_EXTRACTION=spice

# Force the core clock to 5.0 ns
mkdir -p "$out/sdc_short"
cp sdc/ecd_chip_*.sdc "$out/sdc_short/"
sed -i -E 's/^(create_clock -name core_clk -period) 6\.4 /\1 5.0 /' "$out/sdc_short/ecd_chip_mission.sdc"
if ! grep -q "^create_clock -name core_clk -period 5.0 " "$out/sdc_short/ecd_chip_mission.sdc"; then
  echo "FAIL: cannot shorten the core clock in ecd_chip_mission.sdc"
  exit 1
fi
printf '# no rows\n' > "$out/pending_none"
expect short_period fail "^FAIL: flat slow: func setup slack -[0-9.]+ ns" \
  FLAT_SDC="$out/sdc_short" FLAT_PENDING="$out/pending_none"

# Hold the same slack by a pending row, then by one too small
printf 'flat_timing -2.0 the core clock forced to 5.0 ns\n' > "$out/pending_held"
expect short_period_held pass "held by pending flat_timing at -2.0 ns" \
  FLAT_SDC="$out/sdc_short" FLAT_PENDING="$out/pending_held"
printf 'flat_timing -0.1 the core clock forced to 5.0 ns\n' > "$out/pending_short"
expect short_period_short fail "^FAIL: flat slow: func setup slack .*pending flat_timing: -0.1 ns" \
  FLAT_SDC="$out/sdc_short" FLAT_PENDING="$out/pending_short"

# Ask for a setup margin that no layout keeps
expect margin_unmet fail "^FAIL: flat slow: func setup slack \+[0-9.]+ ns is under the margin of 3.000 ns" \
  FLAT_SETUP_MARGIN=3.0
expect hold_margin_unmet fail "^FAIL: flat slow: func hold slack \+[0-9.]+ ns is under the margin of 3.000 ns" \
  FLAT_HOLD_MARGIN=3.0

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
