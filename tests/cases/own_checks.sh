#!/usr/bin/env bash
# Own layout checks on bad inputs

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=build/own_checks/cases
python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
part_run=${DENSITY_PART_RUN:-build/signoff/ecd_part}
chip_run=${DENSITY_CHIP_RUN:-build/signoff/ecd_chip}
ir_lefs=${IR_LEFS:-$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef build/part/ecd_part.lef}
part_views=${IR_WORST_PART_VIEWS:-build/part}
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

# Cut the current out of one line of the chip's VDD currents
copy_run "$chip_run" ir_pads_bad_line
rm "$out/ir_pads_bad_line/ir/VDD.current.csv"
awk -F, 'BEGIN { OFS = "," } NR == 100 { $7 = "" } { print }' "$chip_run/ir/VDD.current.csv" \
  > "$out/ir_pads_bad_line/ir/VDD.current.csv"
expect ir_pads_bad_line fail "^FAIL: .*VDD.current.csv line 100 cannot be read" \
  python3 scripts/ir_pads.py "$out/ir_pads_bad_line" "${lef_options[@]}"

# Leave out the rows that leave the bond pad of the first VDD pin
copy_run "$chip_run" ir_pads_no_feed
rm "$out/ir_pads_no_feed/ir/VDD.current.csv"
python3 - "$chip_run" "$out/ir_pads_no_feed/ir/VDD.current.csv" <<'PYTHON'
import sys
sys.path.insert(0, "scripts")
import check_current_density as layout
run, target = sys.argv[1:]
sections = layout.def_sections(f"{run}/layout/final.def")
layer, rect = layout.def_pins(sections["PINS"], sections["UNITS"], ("VDD",))["VDD"][0]
with open(f"{run}/ir/VDD.current.csv") as source, open(target, "w") as out:
    for number, line in enumerate(source):
        fields = line.split(",")
        if number and any(fields[index] == layer and rect[0] <= float(fields[index + 1]) <= rect[2]
                          and rect[1] <= float(fields[index + 2]) <= rect[3] for index in (0, 3)):
            continue
        out.write(line)
PYTHON
expect ir_pads_no_feed fail "^FAIL: no row of .*VDD.current.csv leaves the pin of u_pad_" \
  python3 scripts/ir_pads.py "$out/ir_pads_no_feed" "${lef_options[@]}"

# Draw a map without the chip's VSS voltages
expect ir_image_no_voltage fail "^FAIL: .*VSS.voltage.csv is missing" \
  python3 scripts/ir_image.py "$out/ir_no_voltage" "$out/ir_no_voltage.png" "${lef_options[@]}"

# Make an own analysis folder of a sign-off run, judged against the given supply
copy_analysis() {
  local source=$1 name=$2 volts=$3
  copy_run "$source" "$name"
  rm "$out/$name/report.json"
  python3 - "$source/report.json" "$source/ir/VDD.tcl" "$volts" > "$out/$name/analysis.json" <<'PYTHON'
import json, re, sys
report = json.load(open(sys.argv[1]))
figures = report["figures"]
blocks = dict(re.findall(r'"(u_core\.u_part[0-9])" "([-+0-9.eE]+)"', open(sys.argv[2]).read()))
analysis = {"name": report["name"], "case": "judged", "current_corner": "typ_1p20V_25C",
            "metal_corner": "typ_1p20V_25C", "supply_v": 1.2, "resistance_scale": 1.0,
            "power_mw": figures["power_mw"], "pad_mw": figures.get("pad_power_mw", 0.0),
            "block_power_w": {name: float(watts) for name, watts in blocks.items()}}
if sys.argv[3] != "none":
    analysis["judge_v"] = float(sys.argv[3])
print(json.dumps(analysis, indent=1))
PYTHON
}

# Judge both levels against 0.6 V, which lifts the chip's VDD drop over its share
copy_analysis "$part_run" ir_low_supply_part 0.6
copy_analysis "$chip_run" ir_low_supply_chip 0.6
expect ir_low_supply fail "^OVER: ecd_chip VDD drops 1\.7[0-9]{2}% at 1.25 x peak, over its 1.250%" \
  ir_report "$out/ir_low_supply_part" "$out/ir_low_supply_chip"

# Give the chip's analysis no judged supply
copy_analysis "$chip_run" ir_no_judge none
expect ir_no_judge fail "^FAIL: .*analysis.json has no name, case, corners, supply, resistance, judged supply" \
  ir_report "$out/ir_low_supply_part" "$out/ir_no_judge"

# Judge the partition against its solver's supply and the chip against 0.6 V
expect ir_mixed_supply fail "^FAIL: the levels are judged against 1.2 V and 0.6 V" \
  ir_report "$part_run" "$out/ir_low_supply_chip"

# Leave the fast corner's parasitics out of the partition's run
mkdir -p "$out/ir_worst_no_spef/part/parasitics"
for folder in layout activity; do
  ln -s "$part_run/$folder" "$out/ir_worst_no_spef/part/$folder"
done
for corner in slow_1p08V_125C typ_1p20V_25C; do
  ln -s "$part_run/parasitics/$corner.spef" "$out/ir_worst_no_spef/part/parasitics/$corner.spef"
done
expect ir_worst_no_spef fail "^FAIL: .*parasitics/fast_1p32V_m40C.spef is missing" \
  python3 scripts/ir_worst.py --part-run "$out/ir_worst_no_spef/part" --chip-run "$chip_run" \
  --part-views "$part_views" --out "$out/ir_worst_no_spef/out" --threads 1

# Leave every tenth pin of the partition's workload activity out
mkdir -p "$out/ir_worst_activity/part/activity"
for folder in layout parasitics; do
  ln -s "$part_run/$folder" "$out/ir_worst_activity/part/$folder"
done
awk '!/^set "::so::activity/ || ++count % 10' "$part_run/activity/activity.tcl" \
  > "$out/ir_worst_activity/part/activity/activity.tcl"
expect ir_worst_activity fail "^FAIL: only [0-9.]+% of the pins of ecd_part carry the workload's or their clock's activity" \
  python3 scripts/ir_worst.py --part-run "$out/ir_worst_activity/part" --chip-run "$chip_run" \
  --part-views "$part_views" --out "$out/ir_worst_activity/out" --threads "${THREADS:-4}" --openroad "${OPENROAD:-openroad}"

# Solve the partition's VDD with ten instances left out of its power table
mkdir -p "$out/ir_grid_missing_power"
head -n -10 "$part_run/power/instances.tsv" > "$out/ir_grid_missing_power/instances.tsv"
ohms=$(python3 -B -c "import sys; sys.path.insert(0, 'scripts'); import check_current_density as c; \
  print(' '.join(f'{k} {v}' for k, v in c.read_tech_lef(sys.argv[1])[5].items()))" \
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
expect ir_grid_missing_power fail "^Error: .*10 instances have no power" \
  env -C "$out/ir_grid_missing_power" IR_ODB="$part_run/layout/final.odb" IR_NET=VDD IR_VOLTS=1.2 IR_OHMS="$ohms" \
  IR_RESISTANCE_SCALE=1.0 IR_POWER_TABLE=instances.tsv "${OPENROAD:-openroad}" -no_splash -no_init -threads 1 \
  -exit "$PWD/scripts/ir_grid.tcl"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
