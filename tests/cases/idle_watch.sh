#!/usr/bin/env bash
# Idle watch on RTL that wastes power while idle

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=${SIM_BUILD:-build/sim}/idle_cases
rm -rf "$out"
mkdir -p "$out/rtl"
passed=0
failed=0
chip_sources=$(python3 -c "import json; print(' '.join(json.load(open('designs/ecd_chip.json'))['files']))") \
  || { echo "FAIL: no source list in designs/ecd_chip.json"; exit 1; }
part_sources=$(python3 -c "import json; print(' '.join(json.load(open('designs/ecd_part.json'))['files']))") \
  || { echo "FAIL: no source list in designs/ecd_part.json"; exit 1; }

# Run one level's idle watch on one test with a source swapped, which must end as given
expect() {
  local name=$1 wanted=$2 pattern=$3 level=$4 test=$5 original=$6 copy=$7
  local sources
  echo "=== $name"
  if [ "$level" = chip ]; then
    sources=${chip_sources/$original/$copy}
    make -s sim-idle-chip SIM_BUILD="$out/$name" IDLE_CHIP_TESTS="$test" IDLE_CHIP_SOURCES="$sources" \
      > "$out/$name.log" 2>&1
  elif [ "$level" = gate ]; then
    sources=${chip_sources/$original/$copy}
    make -s sim-relation-gate SIM_BUILD="$out/$name" RELATION_GATE_TESTS="$test" IDLE_CHIP_SOURCES="$sources" \
      > "$out/$name.log" 2>&1
  elif [ "$level" = spacing ]; then
    sources=${chip_sources/$original/$copy}
    make -s sim-sample-spacing SIM_BUILD="$out/$name" RELATION_GATE_TESTS="$test" IDLE_CHIP_SOURCES="$sources" \
      > "$out/$name.log" 2>&1
  else
    sources=${part_sources/$original/$copy}
    make -s sim-idle-part SIM_BUILD="$out/$name" IDLE_PART_TESTS="$test" IDLE_PART_SOURCES="$sources" \
      > "$out/$name.log" 2>&1
  fi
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

expect chip_good pass "^PASS: every chip run" chip idle rtl/chip/ecd_core.sv rtl/chip/ecd_core.sv
expect part_good pass "^PASS: every part run" part registers rtl/part/ecd_part.sv rtl/part/ecd_part.sv
expect gate_good pass "^PASS: every run keeps the relation" gate frame rtl/chip/ecd_core.sv rtl/chip/ecd_core.sv
expect spacing_good pass "^PASS: every run keeps two samples" spacing frame rtl/chip/ecd_adc_port.sv rtl/chip/ecd_adc_port.sv

# An early marker taken as channel 0, and no hold behind it
replace rtl/chip/ecd_adc_port.sv "      sample_take = !capture_frame;
      frame_error = capture_frame;" "      sample_take = 1'b1;
      sample_channel = capture_frame ? 3'd0 : expected_channel;
      frame_error = capture_frame;" "$out/rtl/ecd_adc_port_early.sv"
replace "$out/rtl/ecd_adc_port_early.sv" "assign start_held = fifo_read_word[16:14] == 3'd0 && start_wait != 3'd0 && !partition_in_reset;" \
  "assign start_held = 1'b0;" "$out/rtl/ecd_adc_port.sv"
expect spacing_early_marker fail "spacing watch: samples of channel 0 reach partition [0-3] [1-7] cycles apart" \
  spacing frame rtl/chip/ecd_adc_port.sv "$out/rtl/ecd_adc_port.sv"

# The transform's clock gate held on
replace rtl/chip/ecd_transform.sv "assign enable_next = (res_valid != '0)" "assign enable_next = 1'b1 | (res_valid != '0)" \
  "$out/rtl/ecd_transform.sv"
expect transform_gate_on fail "gated clock edges .* first clock edge at ecd_chip_tb\.dut\.u_core\.u_transform_gate\." \
  chip idle rtl/chip/ecd_transform.sv "$out/rtl/ecd_transform.sv"

# The relation's clock gate enable held on
replace rtl/chip/ecd_core.sv "    .enable      (relation_enable_q)," "    .enable      (1'b1)," "$out/rtl/ecd_core_gate_on.sv"
expect relation_gate_on fail "gated clock edges .* first clock edge at ecd_chip_tb\.dut\.u_core\.u_relation_gate\." \
  chip idle rtl/chip/ecd_core.sv "$out/rtl/ecd_core_gate_on.sv"

# The relation's clock gate closed in every cycle with a frame error event
replace rtl/chip/ecd_core.sv "    .enable      (relation_enable_q)," \
  "    .enable      (relation_enable_q && frame_error_event == 4'd0)," "$out/rtl/ecd_core_gate_event.sv"
expect relation_gate_event fail "relation gate: frame error event [01]{4} reaches the relation while its clock gate is closed" \
  gate frame rtl/chip/ecd_core.sv "$out/rtl/ecd_core_gate_event.sv"

# The relation's clock gate open only while port 0 is enabled
replace rtl/chip/ecd_core.sv "  assign relation_active = |port_enable;" "  assign relation_active = port_enable[0];" \
  "$out/rtl/ecd_core_gate_port0.sv"
expect relation_gate_port0 fail "relation gate: (registers|reference bits) .* free-running clock" \
  gate frame rtl/chip/ecd_core.sv "$out/rtl/ecd_core_gate_port0.sv"

# The temperature table's bus read grant held on
replace rtl/part/ecd_part_cfg.sv "assign temperature_read_grant = read_grant && sel_temperature;" \
  "assign temperature_read_grant = 1'b1;" "$out/rtl/ecd_part_cfg.sv"
expect temperature_grant_on fail "gated clock edges .* first (clock edge at ecd_part_tb\.dut\.u_cfg\.|memory enable 1, .*u_temperature_table\.)" \
  part registers rtl/part/ecd_part_cfg.sv "$out/rtl/ecd_part_cfg.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
