#!/usr/bin/env bash
# Reset register check on RTL with a reset taken out

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=${SIM_BUILD:-build/sim}/reset_cases
rm -rf "$out"
mkdir -p "$out/rtl"
passed=0
failed=0
sources=$(python3 -c "import json; print(' '.join(json.load(open('designs/ecd_chip.json'))['files']))") \
  || { echo "FAIL: no source list in designs/ecd_chip.json"; exit 1; }

# Run the check with one source swapped for a copy, which must end as given
expect() {
  local name=$1 wanted=$2 pattern=$3 original=$4 copy=$5
  echo "=== $name"
  make -s sim-reset-registers SIM_BUILD="$out/$name" RESET_SOURCES="${sources/$original/$copy}" > "$out/$name.log" 2>&1
  local status=$?
  local ended=pass
  [ "$status" -ne 0 ] && ended=fail
  if [ "$ended" = "$wanted" ] && grep -Eq "$pattern" "$out/$name.log"; then
    grep -E "$pattern" "$out/$name.log" | head -n 1 | cut -c 1-200
    echo "pass: $name ($ended, exit $status)"
    passed=$((passed + 1))
  else
    tail -n 20 "$out/$name.log"
    echo "FAIL: $name (wanted $wanted with /$pattern/, got exit $status)"
    failed=$((failed + 1))
  fi
}

# Copy a source without the first line that resets a register
drop_reset() {
  local source=$1 line=$2 copy=$3
  awk -v line="$line" '!done && $0 == line { done = 1; next } { print }' "$source" > "$copy"
  if cmp -s "$source" "$copy"; then
    echo "FAIL: no line '$line' in $source"
    failed=$((failed + 1))
  fi
}

expect reset_good pass "^PASS: every partition boundary register" rtl/part/ecd_part.sv rtl/part/ecd_part.sv

# The carrier table enable without its reset
drop_reset rtl/part/ecd_part_cfg.sv "      carrier_enable <= 1'b0;" "$out/rtl/ecd_part_cfg.sv"
expect carrier_enable_unreset fail "u_carrier_table\..*\(MEN,WEN,REN,BIST_EN,BIST_MEN,BIST_WEN,BIST_REN\) = x" \
  rtl/part/ecd_part_cfg.sv "$out/rtl/ecd_part_cfg.sv"

# The ref_zero input register without its reset
drop_reset rtl/part/ecd_part.sv "      ref_zero_r <= 1'b0;" "$out/rtl/ecd_part.sv"
expect ref_zero_unreset fail "u_reset_inputs .* = 0{32}x0{49}$" rtl/part/ecd_part.sv "$out/rtl/ecd_part.sv"

# The near flags of the pair relation without their reset
drop_reset rtl/chip/ecd_period_relation.sv "      near <= '0;" "$out/rtl/ecd_period_relation.sv"
expect near_unreset fail "u_period_relation\.u_reset_relation \(eligible_seen,elder,start_history,near,.*\) = 0{56}x{16}0+$" \
  rtl/chip/ecd_period_relation.sv "$out/rtl/ecd_period_relation.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
