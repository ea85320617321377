#!/usr/bin/env bash
# Own layout checks on bad inputs

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=build/own_checks/cases
python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
part_run=${DENSITY_PART_RUN:-build/signoff/ecd_part}
chip_run=${DENSITY_CHIP_RUN:-build/signoff/ecd_chip}
ir_lefs=${IR_LEFS:-$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef build/part/ecd_part.lef}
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

# Draw the TopMetal2 line pairs
"$python" tests/cases/tm2_lines.py "$out" || { echo "FAIL: cannot draw the TopMetal2 cases"; exit 1; }

expect tm2_close_lines fail "^TM2.bR: 3.000 um apart over 100.000 um" \
  "$python" scripts/check_tm2_spacing.py "$out/tm2_close_lines.gds"
expect tm2_mixed_lines fail "^TM2.bR: 3.000 um apart over 100.000 um" \
  "$python" scripts/check_tm2_spacing.py "$out/tm2_mixed_lines.gds"
expect tm2_apart_lines pass "^PASS: 0 TopMetal2 violations" \
  "$python" scripts/check_tm2_spacing.py "$out/tm2_apart_lines.gds"
expect tm2_narrow_lines pass "^PASS: 0 TopMetal2 violations" \
  "$python" scripts/check_tm2_spacing.py "$out/tm2_narrow_lines.gds"
expect tm2_short_lines pass "^PASS: 0 TopMetal2 violations" \
  "$python" scripts/check_tm2_spacing.py "$out/tm2_short_lines.gds"
expect tm2_missing_gds fail "^FAIL: cannot read" \
  "$python" scripts/check_tm2_spacing.py "$out/no_such.gds"

# The current density cases start from the partition's sign-off run
if [ ! -f "$part_run/ir/VDD.current.csv" ] || [ ! -f "$part_run/layout/final.def" ]; then
  echo "FAIL: $part_run has no ir/ or layout/; run the partition's sign-off first"
  failed=$((failed + 1))
  echo "$passed passed, $failed failed"
  exit 1
fi
part_run=$(realpath "$part_run")

# Make a run folder with the given ir files beside the real layout
make_run() {
  local name=$1
  mkdir -p "$out/$name/ir"
  ln -s "$part_run/layout" "$out/$name/layout"
  ln -s "$part_run/ir/VSS.current.csv" "$out/$name/ir/VSS.current.csv"
}

# Raise the first Metal5 strap segment of VDD to 10 mA
make_run density_raised
awk -F, 'BEGIN { OFS = "," } NR > 1 && !done && $1 == "Metal5" && $4 == "Metal5" { $7 = "1.000e-02"; done = 1 } { print }' \
  "$part_run/ir/VDD.current.csv" > "$out/density_raised/ir/VDD.current.csv"
expect density_raised fail "^OVER: VDD Metal5 wire" \
  python3 scripts/check_current_density.py "$out/density_raised"

# Rename the current column
make_run density_no_column
sed '1s/,Current$/,Amps/' "$part_run/ir/VDD.current.csv" > "$out/density_no_column/ir/VDD.current.csv"
expect density_no_column fail "^FAIL: .* has no column 'Current'" \
  python3 scripts/check_current_density.py "$out/density_no_column"

# Leave out the VDD currents
make_run density_no_csv
expect density_no_csv fail "^FAIL: .*VDD.current.csv is missing" \
  python3 scripts/check_current_density.py "$out/density_no_csv"

# Cut every limit to a fifth
expect density_tight_limits fail "^FAIL: [1-9][0-9]* items over 70% of the DC limit" \
  python3 scripts/check_current_density.py "$part_run" --limit-scale 0.2

# Ask for pads on the partition, which has none
expect density_no_pads fail "^FAIL: .* has no pad of a --macro-lef with CLASS PAD" \
  python3 scripts/check_current_density.py "$part_run" --pad-reach 300

# The IR report cases start from both levels' sign-off runs
if [ ! -f "$chip_run/ir/VDD.voltage.csv" ] || [ ! -f "$chip_run/report.json" ] || [ ! -f "$part_run/report.json" ]; then
  echo "FAIL: $chip_run or $part_run has no ir/ or report.json; run both levels' sign-off first"
  failed=$((failed + 1))
  echo "$passed passed, $failed failed"
  exit 1
fi
chip_run=$(realpath "$chip_run")
lef_options=()
for lef in $ir_lefs; do
  lef_options+=(--macro-lef "$lef")
done

# Make a copy of a run with links to every file but the ones replaced later
copy_run() {
  local source=$1 name=$2
  mkdir -p "$out/$name/ir"
  ln -s "$source/layout" "$out/$name/layout"
  ln -s "$source/report.json" "$out/$name/report.json"
  for file in "$source"/ir/*; do
    ln -s "$file" "$out/$name/ir/$(basename "$file")"
  done
}

ir_report() {
  python3 scripts/ir_report.py --level "$1" signoff/ecd_part.limits.toml --level "$2" signoff/ecd_chip.limits.toml \
    "${lef_options[@]}"
}

# Leave out the chip's VSS voltages
copy_run "$chip_run" ir_no_voltage
rm "$out/ir_no_voltage/ir/VSS.voltage.csv"
expect ir_no_voltage fail "^FAIL: .*VSS.voltage.csv is missing" \
  ir_report "$part_run" "$out/ir_no_voltage"

# Cut a coordinate out of one line of the partition's VDD voltages
copy_run "$part_run" ir_bad_line
rm "$out/ir_bad_line/ir/VDD.voltage.csv"
awk -F, 'BEGIN { OFS = "," } NR == 100 { $4 = "" } { print }' "$part_run/ir/VDD.voltage.csv" \
  > "$out/ir_bad_line/ir/VDD.voltage.csv"
expect ir_bad_line fail "^FAIL: .*VDD.voltage.csv line 100 cannot be read" \
  ir_report "$out/ir_bad_line" "$chip_run"

# Add a line of an unknown form to the chip's VDD solver log
copy_run "$chip_run" ir_log_line
rm "$out/ir_log_line/ir/VDD.log"
sed '/^Worstcase IR drop/a Peak drop        : 12.0 mV' "$chip_run/ir/VDD.log" > "$out/ir_log_line/ir/VDD.log"
expect ir_log_line fail "^FAIL: .*VDD.log line [0-9]+ is not understood" \
  ir_report "$part_run" "$out/ir_log_line"

# Drop one partition cell to 1.18 V, 1.67% below the supply, in both the voltages and the log
copy_run "$part_run" ir_over_budget
rm "$out/ir_over_budget/ir/VDD.voltage.csv" "$out/ir_over_budget/ir/VDD.log"
awk -F, 'BEGIN { OFS = "," } NR == 100 { $6 = "1.180000" } { print }' "$part_run/ir/VDD.voltage.csv" \
  > "$out/ir_over_budget/ir/VDD.voltage.csv"
sed 's/^Worstcase IR drop: .*/Worstcase IR drop: 2.00e-02 V/' "$part_run/ir/VDD.log" > "$out/ir_over_budget/ir/VDD.log"
expect ir_over_budget fail "^OVER: ecd_part VDD drops 2.083% at 1.25 x peak" \
  ir_report "$out/ir_over_budget" "$chip_run"

# Keep the solver log of the unchanged voltages
copy_run "$part_run" ir_log_mismatch
rm "$out/ir_log_mismatch/ir/VDD.voltage.csv"
cp "$out/ir_over_budget/ir/VDD.voltage.csv" "$out/ir_log_mismatch/ir/VDD.voltage.csv"
expect ir_log_mismatch fail "^FAIL: .*the voltage file's worst drop 20.000 mV differs from the log's" \
  ir_report "$out/ir_log_mismatch" "$chip_run"

# Draw a map without the chip's VSS voltages
expect ir_image_no_voltage fail "^FAIL: .*VSS.voltage.csv is missing" \
  python3 scripts/ir_image.py "$out/ir_no_voltage" "$out/ir_no_voltage.png" "${lef_options[@]}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
