#!/usr/bin/env bash
# Canceller runs at other tap counts

set -u -o pipefail

taps_list=${TAPS:-"2 3 4 5 6 7 8 9 10"}
build=${SIM_BUILD:-build/sim}/taps
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

[ -n "${SIM_KIT_RUN:-}" ] || { echo "canceller taps: FAIL, SIM_KIT_RUN is not set, so nothing was simulated"; exit 1; }

# Read the design and bench files from the partition's description
files=$(python3 -c "import json; d = json.load(open('designs/ecd_part.json')); print(' '.join(d['files'][1:] + d['bench']['files']))") || {
  echo "canceller taps: FAIL, cannot read designs/ecd_part.json"
  exit 1
}
if [ -z "$(echo $taps_list)" ]; then
  echo "canceller taps: FAIL, no tap count given"
  exit 1
fi

run_count() {
  local taps=$1
  local folder=$build/$taps
  rm -rf "$folder"
  mkdir -p "$folder"
  echo "taps $taps: running in $folder"

  # Copy the package with the tap count changed, since the bench never overrides it
  sed -E "s/(localparam int CANCEL_TAPS = )[0-9]+;/\1$taps;/" rtl/common/ecd_pkg.sv > "$folder/ecd_pkg.sv"
  if ! grep -q "CANCEL_TAPS = $taps;" "$folder/ecd_pkg.sv"; then
    echo "taps $taps: FAIL, the package copy does not set the tap count" | tee "$folder/result"
    return
  fi

  # Run the canceller test with that package and read the tap count back from the design
  $SIM_KIT_RUN --top ecd_part_tb --timescale 1ns/1ps \
    "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v" tb/models/kit_cells.sv \
    "$folder/ecd_pkg.sv" $files +test=canceller +period_ns=6.4 > "$folder/canceller.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$folder/canceller.log" | tail -n 1)
  local worst
  worst=$(sed -n -E 's/.*residual .* \(([0-9.]+)\)$/\1/p' "$folder/canceller.log" | sort -g | tail -n 1)
  local shifts
  shifts=$(grep -c "canceller adapting at step shift" "$folder/canceller.log")
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ -z "$worst" ] || [ "$shifts" -ne 16 ] \
      || ! grep -q "CANCEL_TAPS $taps\b" "$folder/canceller.log"; then
    echo "taps $taps: FAIL (${verdict:-no verdict}, worst residual ${worst:-none}, $shifts step shifts; see $folder/canceller.log)" \
      | tee "$folder/result"
  else
    echo "taps $taps: PASS, worst residual $worst, coefficients right at all 16 step shifts" | tee "$folder/result"
  fi
}

echo "canceller taps: $taps_list"
for taps in $taps_list; do
  run_count "$taps"
done

# Collect the results, so a count that left none fails
failed=0
for taps in $taps_list; do
  if ! grep -q "^taps $taps: PASS" "$build/$taps/result" 2>/dev/null; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "canceller taps: FAIL"
  exit 1
fi
echo "canceller taps: PASS"
