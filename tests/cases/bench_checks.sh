#!/usr/bin/env bash
# Chip testbench on RTL that loses or keeps pair relations against the rule

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=${SIM_BUILD:-build/sim}/bench_cases
rm -rf "$out"
mkdir -p "$out/rtl"
passed=0
failed=0
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
[ -n "${SIM_KIT_RUN:-}" ] || { echo "FAIL: SIM_KIT_RUN is not set, so nothing was simulated"; exit 1; }
sources=$(python3 -c "import json; print(' '.join(json.load(open('designs/ecd_chip.json'))['files']))") \
  || { echo "FAIL: no source list in designs/ecd_chip.json"; exit 1; }
bench=$(python3 -c "import json; print(' '.join(json.load(open('designs/ecd_chip.json'))['bench']['files']))") \
  || { echo "FAIL: no bench list in designs/ecd_chip.json"; exit 1; }

# Run one bench test with a source swapped, which must end as given with the pattern in its log,
# and fail only after the step that the last argument names
expect() {
  local name=$1 wanted=$2 pattern=$3 test=$4 original=$5 copy=$6 after=${7:-}
  local log=$out/$name.log
  echo "=== $name (+test=$test, must $wanted)"
  $SIM_KIT_RUN --top ecd_chip_tb --timescale 1ns/1ps "$sram" tb/models/ecd_sram_models.sv tb/models/io_pads.sv \
    tb/models/kit_cells.sv ${sources/$original/$copy} $bench +test="$test" +period_ns=6.4 > "$log" 2>&1
  local status=$?
  grep -q "^BENCH PASS" "$log" || [ "$status" -ne 0 ] || status=1
  local ended=pass
  [ "$status" -ne 0 ] && ended=fail
  local order=1
  if [ -n "$after" ] && ! awk -v step="$after" 'index($0, step) { seen = 1 } /^BENCH FAIL/ { exit !seen }' "$log"; then
    echo "$name: the first failure comes before '$after'"
    order=0
  fi
  if [ "$ended" = "$wanted" ] && [ "$order" -eq 1 ] && grep -Eq "$pattern" "$log"; then
    grep -E "$pattern" "$log" | head -n 1 | cut -c 1-200
    echo "pass: $name ($ended, exit $status)"
    passed=$((passed + 1))
  else
    grep -E "^BENCH" "$log" | head -n 3
    tail -n 5 "$log"
    echo "FAIL: $name (wanted $wanted with /$pattern/, got exit $status)"
    failed=$((failed + 1))
  fi
}

# Copy a source with one text replaced, which must occur exactly once
replace() {
  local source=$1 old=$2 new=$3 copy=$4
  if ! python3 - "$source" "$old" "$new" "$copy" <<'PYTHON'
import sys
source, old, new, copy = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"replace: '{old}' occurs {text.count(old)} times in {source}")
open(copy, "w").write(text.replace(old, new))
PYTHON
  then
    failed=$((failed + 1))
  fi
}

events="    .frame_error_event (frame_error_event),
    .sample_recent     (sample_recent),"

expect frame_good pass "^BENCH PASS" frame rtl/chip/ecd_core.sv rtl/chip/ecd_core.sv

# Relations cleared by a FIFO overflow, which the rule keeps through the restart of every partition
replace rtl/chip/ecd_core.sv "$events" "    .frame_error_event (frame_error_event | overflow_event),
    .sample_recent     (sample_recent)," "$out/rtl/ecd_core_overflow.sv"
expect overflow_clears fail "BENCH FAIL axis [0-9]+ at " frame rtl/chip/ecd_core.sv "$out/rtl/ecd_core_overflow.sv" \
  "core clock stopped for 400 ns"

# Frame errors of port 3, which the bench does not follow at its early marker, kept from the relation
replace rtl/chip/ecd_core.sv "$events" "    .frame_error_event ({1'b0, frame_error_event[2:0]}),
    .sample_recent     (sample_recent)," "$out/rtl/ecd_core_port3.sv"
expect port3_error_kept fail "BENCH FAIL axis 1[2-5] at " frame rtl/chip/ecd_core.sv "$out/rtl/ecd_core_port3.sv" \
  "early marker on port 3"

# Relations cleared while a port is disabled, so partition 0 takes the nearest frame start
replace rtl/chip/ecd_core.sv "$events" "    .frame_error_event (frame_error_event | ~port_enable),
    .sample_recent     (sample_recent)," "$out/rtl/ecd_core_disable.sv"
expect disable_clears fail "BENCH FAIL axis [0-3] at " frame rtl/chip/ecd_core.sv "$out/rtl/ecd_core_disable.sv" \
  "port 0 disabled and enabled again"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
