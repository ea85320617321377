#!/usr/bin/env bash
# Idle to peak power of the chip

set -u -o pipefail
cd "$(dirname "$0")/.."
out=${POWER_BUILD:-build/own_power/check}
bound=${IDLE_POWER_BOUND:-15}
threads=${THREADS:-4}
chip_build=${CHIP_BUILD:-build/chip}
part_build=${PART_BUILD:-build/part}
pnr_run=${PNR_RUN:-}
yosys=${YOSYS:-yosys}
limit=${POWER_TIME_LIMIT:-1800}
started=$SECONDS

finish() {
  echo "$1: $2 ($((SECONDS - started)) s)"
  [ "$1" = PASS ]
  exit
}

# Check the commands and inputs
[ -n "${SIM_SAIF_BUILD:-}" ] || finish FAIL "SIM_SAIF_BUILD is not set, so nothing was simulated"
[ -n "$pnr_run" ] || finish FAIL "PNR_RUN is not set, so no power can be reported"
for command in "${pnr_run%% *}" "$yosys" python3 timeout; do
  command -v "$command" > /dev/null || finish FAIL "cannot run $command"
done
if ! [[ $bound =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  finish FAIL "bound '$bound' is not a percentage"
fi
[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || finish FAIL "FLOW_HOME and PDK_ROOT must name the flow and the kit"
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_lib=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models="$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/models/ecd_sram_models.sv"
views="ecd_chip.v=$chip_build/6_final.v ecd_chip.spef=$chip_build/6_final.spef
       ecd_part.v=$part_build/6_final.v ecd_part.spef=$part_build/6_final.spef
       ecd_part.lef=$part_build/ecd_part.lef ecd_part_typ.lib=$part_build/ecd_part_typ.lib"
for path in "$cell_lib" $sram_models $(printf '%s\n' $views | cut -d= -f2) sdc/ecd_chip_func.sdc \
            sdc/ecd_part_func.sdc designs/ecd_chip.json designs/ecd_part.json; do
  [ -s "$path" ] || finish FAIL "cannot read $path"
done
echo "power: idle at most $bound% of peak, typical corner, scratch in $out"
rm -rf "$out"
mkdir -p "$out/inputs"

# Copy the routed views, so that a rebuild during the run cannot mix two layouts
for view in $views; do
  cp "${view#*=}" "$out/inputs/${view%%=*}" || finish FAIL "cannot copy ${view#*=}"
done
(cd "$out/inputs" && md5sum ./*) > "$out/inputs.md5"

# Read the source lists
sources() {
  python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))$2))" "$1"
}
chip_bench=$(sources designs/ecd_chip.json "['bench']['files']") || finish FAIL "no bench files in designs/ecd_chip.json"
part_bench=$(sources designs/ecd_part.json "['bench']['files']") || finish FAIL "no bench files in designs/ecd_part.json"
chip_sources=$(sources designs/ecd_chip.json "['files']") || finish FAIL "no sources in designs/ecd_chip.json"
part_rtl=$(printf '%s\n' $chip_sources | grep -v '^rtl/chip/') || finish FAIL "no partition sources in designs/ecd_chip.json"

# Make cell models from the typical Liberty
# The Liberty gives the latch clock gate as a statetable, which the reader
# leaves out, so tests/power/ecd_power_cells.sv models that cell.
echo "power: cell models from $(basename "$cell_lib")"
"$yosys" -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $cell_lib; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || finish FAIL "cannot read $cell_lib, see $out/cells.log"
grep -q '^module sg13g2_slgcp_1' "$out/cells.v" && finish FAIL "$out/cells.v models sg13g2_slgcp_1 twice"

# Build the chip bench on the top's netlist with the partitions as RTL, and
# the partition bench on the partition's netlist
echo "power: building the chip bench (top netlist, partition RTL)"
timeout "$limit" $SIM_SAIF_BUILD --top-module ecd_chip_tb -Mdir "$out/chip_bench" $sram_models \
  tests/power/ecd_power_pads.sv tests/power/ecd_power_cells.sv "$out/cells.v" $part_rtl \
  "$out/inputs/ecd_chip.v" $chip_bench tests/power/ecd_power_tb.sv > "$out/chip_bench.log" 2>&1 \
  || finish FAIL "chip bench did not build, see $out/chip_bench.log"
echo "power: building the partition bench (partition netlist)"
timeout "$limit" $SIM_SAIF_BUILD +define+POWER_PART --top-module ecd_part_tb -Mdir "$out/part_bench" $sram_models \
  tests/power/ecd_power_cells.sv "$out/cells.v" rtl/common/ecd_pkg.sv "$out/inputs/ecd_part.v" \
  $part_bench tests/power/ecd_power_tb.sv > "$out/part_bench.log" 2>&1 \
  || finish FAIL "partition bench did not build, see $out/part_bench.log"

# Run commands in the background, at most $threads at once, each into its own log
started_jobs=()
start_job() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  { "$@"; echo $? > "$out/$name.status"; } > "$out/$name.log" 2>&1 &
  started_jobs+=("$name")
}

wait_jobs() {
  local name failed=0
  wait
  for name in "${started_jobs[@]}"; do
    if [ "$(cat "$out/$name.status" 2> /dev/null)" != 0 ]; then
      echo "power:   $name failed, see $out/$name.log"
      failed=1
    fi
  done
  started_jobs=()
  return $failed
}

# Name each run: bench, test, window mark and scope of the design
runs="chip_workload chip_idle part_workload"
declare -A bench=([chip_workload]=chip [chip_idle]=chip [part_workload]=part)
declare -A test=([chip_workload]=workload [chip_idle]=idle [part_workload]=workload)
declare -A mark=([chip_workload]=busy [chip_idle]=idle [part_workload]=workload)
declare -A scope=([chip_workload]=ecd_chip_tb/dut [chip_idle]=ecd_chip_tb/dut [part_workload]=ecd_part_tb/dut)
declare -A first last

# Run each test to its end, to see it pass and to find its window
for run in $runs; do
  echo "power: full run of ${bench[$run]} +test=${test[$run]}"
  start_job "${run}_full" timeout "$limit" "$out/${bench[$run]}_bench/Vecd_${bench[$run]}_tb" "+test=${test[$run]}"
done
wait_jobs || finish FAIL "a full run failed"
for run in $runs; do
  log=$out/${run}_full.log
  grep -q '^BENCH PASS' "$log" || finish FAIL "${bench[$run]} +test=${test[$run]} did not pass, see $log"
  first[$run]=$(awk -v key="${mark[$run]}_start_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
  last[$run]=$(awk -v key="${mark[$run]}_end_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
  [ -n "${first[$run]}" ] && [ -n "${last[$run]}" ] || finish FAIL "no ${mark[$run]} window in $log"
  echo "power:   $run window ${first[$run]} to ${last[$run]} ns"
done

# Dump each window and cut the file to the window and the design
for run in $runs; do
  echo "power: dump run of ${bench[$run]} +test=${test[$run]}"
  start_job "${run}_dump" timeout "$limit" "$out/${bench[$run]}_bench/Vecd_${bench[$run]}_tb" "+test=${test[$run]}" \
    "+dump_from_ns=${first[$run]}" "+dump_to_ns=${last[$run]}" "+dump_file=$out/$run.raw.saif"
done
wait_jobs || finish FAIL "a dump run failed"
for run in $runs; do
  log=$out/${run}_dump.log
  grep -q '^POWER dump to' "$log" || finish FAIL "$run stopped before its window closed, see $log"
  mark_seen=$(awk -v key="${mark[$run]}_start_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
  [ "$mark_seen" = "${first[$run]}" ] || finish FAIL "$run window starts at '$mark_seen' in the dump run, ${first[$run]} before"
  python3 tests/power/saif_window.py "$out/$run.raw.saif" "$out/$run.saif" "${first[$run]}" "${last[$run]}" \
    "${scope[$run]}" | sed 's/^/power:   /'
  [ "${PIPESTATUS[0]}" -eq 0 ] || finish FAIL "cannot cut $out/$run.raw.saif"
  rm -f "$out/$run.raw.saif"
done

# Hold every partition clock still at idle, so a partition there leaks only
echo "power: partition clocks at idle"
python3 tests/power/part_clocks.py "$out/inputs/ecd_chip.v" "$out/chip_idle.saif" ecd_chip_tb/dut \
  > "$out/part_clocks.log" 2>&1
status=$?
sed 's/^/power:   /' "$out/part_clocks.log"
[ "$status" -eq 0 ] || finish FAIL "a partition clock runs at idle, so leakage alone does not hold for it"

# Report power of each level
echo "power: power reports at the typical corner, $threads at a time"
power() {
  POWER_LEVEL=$1 POWER_INPUTS=$out/inputs POWER_ACTIVITY=$2 POWER_SCOPE=$3 \
    timeout "$limit" $pnr_run tests/power/ecd_power.tcl
}
start_job power_chip_workload power chip "$out/chip_workload.saif" ecd_chip_tb/dut
start_job power_chip_idle power chip "$out/chip_idle.saif" ecd_chip_tb/dut
start_job power_part_workload power part "$out/part_workload.saif" ecd_part_tb/dut
start_job power_part_idle power part "" ""
wait_jobs || finish FAIL "a power report failed"

# Sum the standard-cell groups of a report, in column 4 (leakage) or 5 (total)
# The three groups must add up to the total less macros and pads.
cells() {
  awk -v column="$2" '
    $1 ~ /^(Sequential|Combinational|Clock|Macro|Pad|Total)$/ && NF >= 5 && !($1 in value) {
      if ($column !~ /^[-+0-9.eE]+$/) { bad = 1; exit }
      value[$1] = $column
      groups++
    }
    END {
      if (bad || groups != 6) exit 1
      sum = value["Sequential"] + value["Combinational"] + value["Clock"]
      rest = value["Total"] - value["Macro"] - value["Pad"]
      if (sum - rest > 1e-4 * rest + 1e-12 || rest - sum > 1e-4 * rest + 1e-12) exit 1
      printf "%.6e\n", sum
    }' "$1"
}

# Count the pins without simulated activity, and refuse more than 1% of them
unannotated() {
  awk '$1 == "saif" && $2 ~ /^[0-9]+$/ { annotated = $2 }
       $1 == "unannotated" && $2 ~ /^[0-9]+$/ { missing = $2; found = 1 }
       END {
         if (!found || annotated == "") exit 2
         print missing
         exit (missing > 0.01 * (annotated + missing))
       }' "$1"
}

declare -A power pins
for run in chip_workload chip_idle part_workload; do
  power[$run]=$(cells "$out/power_$run.log" 5) || finish FAIL "no power groups in $out/power_$run.log"
  pins[$run]=$(unannotated "$out/power_$run.log")
  case $? in
    0) ;;
    1) finish FAIL "${pins[$run]} pins of $run have no activity, see $out/$run.saif.unannotated" ;;
    *) finish FAIL "no annotation count in $out/power_$run.log" ;;
  esac
done
power[part_idle]=$(cells "$out/power_part_idle.log" 4) || finish FAIL "no power groups in $out/power_part_idle.log"

# Combine the levels: the chip top once and four partitions
calc() {
  awk "BEGIN { printf \"%.6e\", $1 }"
}
milliwatts() {
  awk -v watts="$1" 'BEGIN { printf "%9.4f", watts * 1000 }'
}
idle=$(calc "${power[chip_idle]} + 4 * ${power[part_idle]}")
peak=$(calc "${power[chip_workload]} + 4 * ${power[part_workload]}")
ratio=$(awk -v idle="$idle" -v peak="$peak" 'BEGIN { if (peak <= 0) exit 1; printf "%.2f", 100 * idle / peak }') \
  || finish FAIL "peak power is not above zero"
echo "power: standard cells with their clock trees, SRAMs and pads left out, in mW"
echo "power:   level          idle       peak   unannotated pins idle / peak"
echo "power:   chip top  $(milliwatts "${power[chip_idle]}") $(milliwatts "${power[chip_workload]}")   ${pins[chip_idle]} / ${pins[chip_workload]}"
echo "power:   partition $(milliwatts "${power[part_idle]}") $(milliwatts "${power[part_workload]}")   leakage only / ${pins[part_workload]}"
echo "power:   chip      $(milliwatts "$idle") $(milliwatts "$peak")   with four partitions"
echo "power: idle $(milliwatts "$idle" | tr -d ' ') mW, peak $(milliwatts "$peak" | tr -d ' ') mW, ratio $ratio%"

# Refuse figures from views that changed during the run
for view in $views; do
  original=$(md5sum < "${view#*=}" | cut -d' ' -f1)
  grep -q "^$original  ./${view%%=*}\$" "$out/inputs.md5" \
    || finish FAIL "${view#*=} changed during the run, so run again"
done

# Compare the unrounded ratio with the bound
if awk -v idle="$idle" -v peak="$peak" -v bound="$bound" 'BEGIN { exit !(100 * idle / peak <= bound) }'; then
  finish PASS "idle standard-cell power is $ratio% of peak, bound $bound%"
fi
finish FAIL "idle standard-cell power is $ratio% of peak, above $bound%"
