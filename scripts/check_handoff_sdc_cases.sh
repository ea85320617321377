#!/usr/bin/env bash
# Hand-off constraint check on bad inputs

set -u -o pipefail
cd "$(dirname "$0")/.."

handoff=${HANDOFF:-build/handoff}
out=${HANDOFF_SDC_CHECK:-build/handoff_sdc_check}/cases
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

if [ -z "${HANDOFF_LIBS_ecd_part_slow:-}" ]; then
  echo "FAIL: HANDOFF_LIBS_ecd_part_slow is not set; run make check-handoff-sdc-cases"
  exit 1
fi
for input in ecd_part.v ecd_part_slow.spef ecd_part_typ.spef ecd_part_fast.spef ecd_part_func.sdc; do
  if [ ! -f "$handoff/$input" ]; then
    echo "FAIL: $handoff/$input is missing; run make handoff first"
    exit 1
  fi
done

# Make a hand-off folder of the partition that links every file but the constraints
folder() {
  local name=$1
  mkdir -p "$out/$name"
  for input in ecd_part.v ecd_part_slow.spef ecd_part_typ.spef ecd_part_fast.spef; do
    ln -s "$(realpath "$handoff/$input")" "$out/$name/$input"
  done
}

# Check the partition's functional mode at the slow corner in a folder, which
# must end as given
expect() {
  local name=$1 wanted=$2 pattern=$3
  echo "=== $name"
  python3 scripts/check_handoff_sdc.py --handoff "$out/$name" --out "$out/$name.check" \
    --levels ecd_part --modes func --corners slow > "$out/$name.log" 2>&1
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

# Take the hand-off constraints as they are
folder unchanged
cp "$handoff/ecd_part_func.sdc" "$out/unchanged/"
expect unchanged pass "^pass: handoff sdc: 1 row within 1 ps"

# Delete both input delays of one port
folder input_delay_deleted
awk '!(/^set_input_delay / && index($0, "[get_ports {cfg_write}]"))' "$handoff/ecd_part_func.sdc" \
  > "$out/input_delay_deleted/ecd_part_func.sdc"
removed=$(( $(grep -c '' "$handoff/ecd_part_func.sdc") - $(grep -c '' "$out/input_delay_deleted/ecd_part_func.sdc") ))
if [ "$removed" -ne 2 ]; then
  echo "FAIL: removed $removed lines for cfg_write instead of its two input delays"
  exit 1
fi
expect input_delay_deleted fail "^FAIL: handoff sdc: ecd_part func slow: 2 ports or endpoints left unconstrained by the hand-off constraints"

# Move every input budget from 3.2 ns to 3.0 ns
folder budget_moved
sed -E 's/^(set_input_delay) 3\.2000 (.*-max)/\1 3.0000 \2/' "$handoff/ecd_part_func.sdc" > "$out/budget_moved/ecd_part_func.sdc"
if ! grep -q '^set_input_delay 3.0000 ' "$out/budget_moved/ecd_part_func.sdc"; then
  echo "FAIL: cannot move the input budgets in ecd_part_func.sdc"
  exit 1
fi
expect budget_moved fail "^FAIL: handoff sdc: ecd_part func slow: port_setup "

# Hand over the project's constraints, which source the sign-off helper
folder project_constraints
cp sdc/ecd_part_func.sdc sdc/ecd_part_common.sdc "$out/project_constraints/"
expect project_constraints fail "^FAIL: handoff sdc: .*ecd_part_func.sdc does not read alone: it calls (set|source)"

# Leave the constraints out
folder no_constraints
expect no_constraints fail "^FAIL: handoff sdc: cannot read $out/no_constraints/ecd_part_func.sdc"

# Write the hand-off constraints from a bad copy of the project's, which must fail
write() {
  local name=$1 pattern=$2
  echo "=== $name"
  local phase status=0
  : > "$out/$name.log"
  for phase in write readback; do
    env HANDOFF_PHASE=$phase HANDOFF_LEVEL=ecd_part HANDOFF_MODE=func HANDOFF_DIR="$handoff" \
      HANDOFF_PROJECT_SDC="$out/$name/ecd_part_func.sdc" HANDOFF_SDC_OUT="$out/$name/written.sdc" \
      HANDOFF_LIBS_slow="$HANDOFF_LIBS_ecd_part_slow" HANDOFF_LIBS_typ="$HANDOFF_LIBS_ecd_part_typ" \
      HANDOFF_LIBS_fast="$HANDOFF_LIBS_ecd_part_fast" \
      ${STA:-sta} -no_init -no_splash -threads "${THREADS:-2}" -exit flow/handoff_sdc.tcl >> "$out/$name.log" 2>&1 \
      || { status=$?; break; }
  done
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$out/$name.log"; then
    grep -E "$pattern" "$out/$name.log" | head -n 2
    echo "pass: $name (fail, exit $status)"
    passed=$((passed + 1))
  else
    tail -n 20 "$out/$name.log"
    echo "FAIL: $name (wanted fail with /$pattern/, got exit $status)"
    failed=$((failed + 1))
  fi
}

# Override the port delays of one output after they are set
mkdir -p "$out/write_overridden"
cp sdc/ecd_part_func.sdc sdc/ecd_part_common.sdc "$out/write_overridden/"
echo 'set_output_delay 1.0 -clock core_clk [get_ports cfg_ready]' >> "$out/write_overridden/ecd_part_func.sdc"
write write_overridden "^FAIL: handoff sdc ecd_part func: 1 kinds of constraint differ"

# Add a command that the writer has no section for
mkdir -p "$out/write_clock_latency"
cp sdc/ecd_part_func.sdc sdc/ecd_part_common.sdc "$out/write_clock_latency/"
echo 'set_clock_latency -source 0.1 [get_clocks core_clk]' >> "$out/write_clock_latency/ecd_part_func.sdc"
write write_clock_latency "^FAIL: handoff sdc ecd_part func: write_sdc gave commands of no section: set_clock_latency"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
