#!/usr/bin/env bash
# Idle to peak power of the chip

set -u -o pipefail
cd "$(dirname "$0")/.."
out=${POWER_BUILD:-build/own_power/check}
bound=${IDLE_POWER_BOUND:-15}
threads=${THREADS:-4}
chip_build=${CHIP_BUILD:-build/chip}
part_build=${PART_BUILD:-build/part}
chip_design=${CHIP_DESIGN:-designs/ecd_chip.json}
pnr_run=${PNR_RUN:-}
yosys=${YOSYS:-yosys}
limit=${POWER_TIME_LIMIT:-1800}
corners=${POWER_CORNERS:-typ slow}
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
views="ecd_chip.v=$chip_build/6_final.v ecd_part.v=$part_build/6_final.v ecd_part.lef=$part_build/ecd_part.lef"

# Take each corner's Liberty of the partition and the SPEF that the flow scaled to it
declare -A corner_name=([typ]="typical corner (1.20 V, 25 C)" [slow]="slow corner (1.08 V, 125 C)")
declare -A spef_suffix=([typ]="" [slow]=".slow")
[ -n "$corners" ] || finish FAIL "POWER_CORNERS names no corner"
for corner in $corners; do
  [ -n "${corner_name[$corner]:-}" ] || finish FAIL "corner '$corner' is not one of ${!corner_name[*]}"
  views="$views ecd_chip.$corner.spef=$chip_build/6_final${spef_suffix[$corner]}.spef
         ecd_part.$corner.spef=$part_build/6_final${spef_suffix[$corner]}.spef
         ecd_part_$corner.lib=$part_build/ecd_part_$corner.lib"
done
for path in "$cell_lib" $sram_models $(printf '%s\n' $views | cut -d= -f2) sdc/ecd_chip_func.sdc \
            sdc/ecd_part_func.sdc "$chip_design" designs/ecd_part.json; do
  [ -s "$path" ] || finish FAIL "cannot read $path"
done
echo "power: idle at most $bound% of peak at the corners $corners, scratch in $out"
echo "power: chip top from $chip_build, its sources and bench from $chip_design"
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
chip_bench=$(sources "$chip_design" "['bench']['files']") || finish FAIL "no bench files in $chip_design"
part_bench=$(sources designs/ecd_part.json "['bench']['files']") || finish FAIL "no bench files in designs/ecd_part.json"
chip_sources=$(sources "$chip_design" "['files']") || finish FAIL "no sources in $chip_design"
part_rtl=$(printf '%s\n' $chip_sources | grep -v '\(^\|/\)rtl/chip/') || finish FAIL "no partition sources in $chip_design"

# Make cell models from the typical Liberty
# The Liberty gives the latch clock gate as a statetable, which the reader
# leaves out, so tests/power/ecd_power_cells.sv models that cell.
echo "power: cell models from $(basename "$cell_lib")"
"$yosys" -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $cell_lib; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || finish FAIL "cannot read $cell_lib, see $out/cells.log"
grep -q '^module sg13g2_slgcp_1' "$out/cells.v" && finish FAIL "$out/cells.v models sg13g2_slgcp_1 twice"

# Build the chip bench on the top's netlist with the partitions as RTL, the
# same with the partitions' netlist, and the partition bench on the
# partition's netlist
# A dump run on the partitions' netlist takes about eight times as long as one
# on their RTL, so only the workload, which needs the partitions' activity,
# runs on that bench.
echo "power: building the chip bench (top netlist, partition RTL)"
timeout "$limit" $SIM_SAIF_BUILD --top-module ecd_chip_tb -Mdir "$out/chip_bench" $sram_models \
  tests/power/ecd_power_pads.sv tests/power/ecd_power_cells.sv "$out/cells.v" $part_rtl \
  "$out/inputs/ecd_chip.v" $chip_bench tests/power/ecd_power_tb.sv > "$out/chip_bench.log" 2>&1 \
  || finish FAIL "chip bench did not build, see $out/chip_bench.log"
echo "power: building the chip bench (top and partition netlists)"
timeout "$limit" $SIM_SAIF_BUILD --top-module ecd_chip_tb -Mdir "$out/netlist_bench" $sram_models \
  tests/power/ecd_power_pads.sv tests/power/ecd_power_cells.sv "$out/cells.v" rtl/common/ecd_pkg.sv \
  "$out/inputs/ecd_part.v" "$out/inputs/ecd_chip.v" $chip_bench tests/power/ecd_power_tb.sv \
  > "$out/netlist_bench.log" 2>&1 || finish FAIL "chip netlist bench did not build, see $out/netlist_bench.log"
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
declare -A bench=([chip_workload]=netlist [chip_idle]=chip [part_workload]=part)
declare -A bench_top=([netlist]=ecd_chip_tb [chip]=ecd_chip_tb [part]=ecd_part_tb)
declare -A bench_name=([netlist]="chip on partition netlists" [chip]="chip on partition RTL" [part]=partition)
declare -A test=([chip_workload]=workload [chip_idle]=idle [part_workload]=workload)
declare -A mark=([chip_workload]=busy [chip_idle]=idle [part_workload]=workload)
declare -A scope=([chip_workload]=ecd_chip_tb/dut [chip_idle]=ecd_chip_tb/dut [part_workload]=ecd_part_tb/dut)
declare -A first last

# Run each test to its end, to see it pass and to find its window
for run in $runs; do
  echo "power: full run of ${bench_name[${bench[$run]}]} +test=${test[$run]}"
  start_job "${run}_full" timeout "$limit" "$out/${bench[$run]}_bench/V${bench_top[${bench[$run]}]}" "+test=${test[$run]}"
done
wait_jobs || finish FAIL "a full run failed"
for run in $runs; do
  log=$out/${run}_full.log
  grep -q '^BENCH PASS' "$log" || finish FAIL "${bench_name[${bench[$run]}]} +test=${test[$run]} did not pass, see $log"
  first[$run]=$(awk -v key="${mark[$run]}_start_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
  last[$run]=$(awk -v key="${mark[$run]}_end_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
  [ -n "${first[$run]}" ] && [ -n "${last[$run]}" ] || finish FAIL "no ${mark[$run]} window in $log"
  echo "power:   $run window ${first[$run]} to ${last[$run]} ns"
done

# Dump each window and cut the file to the window and the design
for run in $runs; do
  echo "power: dump run of ${bench_name[${bench[$run]}]} +test=${test[$run]}"
  start_job "${run}_dump" timeout "$limit" "$out/${bench[$run]}_bench/V${bench_top[${bench[$run]}]}" "+test=${test[$run]}" \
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
done

# Cut each partition's activity out of the chip's workload
parts=$(python3 tests/power/part_clocks.py --list "$out/inputs/ecd_chip.v") || finish FAIL "no partition in $out/inputs/ecd_chip.v"
for part in $parts; do
  python3 tests/power/saif_window.py "$out/chip_workload.raw.saif" "$out/$part.workload.saif" \
    "${first[chip_workload]}" "${last[chip_workload]}" "ecd_chip_tb/dut/$part" | sed 's/^/power:   /'
  [ "${PIPESTATUS[0]}" -eq 0 ] || finish FAIL "cannot cut $part out of $out/chip_workload.raw.saif"
done
for run in $runs; do
  rm -f "$out/$run.raw.saif"
done

# Hold every partition clock still at idle, so a partition there leaks only
echo "power: partition clocks at idle"
python3 tests/power/part_clocks.py "$out/inputs/ecd_chip.v" "$out/chip_idle.saif" ecd_chip_tb/dut \
  > "$out/part_clocks.log" 2>&1
status=$?
sed 's/^/power:   /' "$out/part_clocks.log"
[ "$status" -eq 0 ] || finish FAIL "a partition clock runs at idle, so leakage alone does not hold for it"

# Report power of each level at each corner
power() {
  POWER_LEVEL=$1 POWER_CORNER=$2 POWER_INPUTS=$out/inputs POWER_ACTIVITY=$3 POWER_SCOPE=$4 \
    timeout "$limit" $pnr_run tests/power/ecd_power.tcl
}
for corner in $corners; do
  echo "power: power reports at the ${corner_name[$corner]}, $threads at a time"
  start_job "power_${corner}_chip_workload" power chip "$corner" "$out/chip_workload.saif" ecd_chip_tb/dut
  start_job "power_${corner}_chip_idle" power chip "$corner" "$out/chip_idle.saif" ecd_chip_tb/dut
  for part in $parts; do
    start_job "power_${corner}_$part" power part "$corner" "$out/$part.workload.saif" "ecd_chip_tb/dut/$part"
  done
  start_job "power_${corner}_part_workload" power part "$corner" "$out/part_workload.saif" ecd_part_tb/dut
  start_job "power_${corner}_part_idle" power part "$corner" "" ""
done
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

# Read each report, and refuse more than 1% unannotated pins in any with activity
declare -A power pins
read_power() {
  local key=$1 column=$2 log=$out/power_$1.log
  power[$key]=$(cells "$log" "$column") || finish FAIL "no power groups in $log"
  [ "$column" -eq 4 ] && return
  pins[$key]=$(unannotated "$log")
  case $? in
    0) ;;
    1) finish FAIL "${pins[$key]} pins of $key have no activity, see $log" ;;
    *) finish FAIL "no annotation count in $log" ;;
  esac
}

# Combine the levels: the chip top once and four partitions
calc() {
  awk "BEGIN { printf \"%.6e\", $1 }"
}
milliwatts() {
  awk -v watts="$1" 'BEGIN { printf "%9.4f", watts * 1000 }'
}
percent() {
  awk -v idle="$1" -v peak="$2" 'BEGIN { if (peak <= 0) exit 1; printf "%.2f", 100 * idle / peak }'
}
declare -A ratio idle peak
for corner in $corners; do
  for key in chip_workload chip_idle part_workload $parts; do
    read_power "${corner}_$key" 5
  done
  read_power "${corner}_part_idle" 4
  parts_peak=0
  for part in $parts; do
    parts_peak=$(calc "$parts_peak + ${power[${corner}_$part]}")
  done
  part_count=$(echo $parts | wc -w)
  idle[$corner]=$(calc "${power[${corner}_chip_idle]} + $part_count * ${power[${corner}_part_idle]}")
  peak[$corner]=$(calc "${power[${corner}_chip_workload]} + $parts_peak")
  bench_peak=$(calc "${power[${corner}_chip_workload]} + $part_count * ${power[${corner}_part_workload]}")
  ratio[$corner]=$(percent "${idle[$corner]}" "${peak[$corner]}") || finish FAIL "peak power is not above zero"
  bench_ratio=$(percent "${idle[$corner]}" "$bench_peak") || finish FAIL "peak power is not above zero"

  row() {
    printf 'power:   %-16s %9s %9s   %s\n' "$@"
  }
  echo "power: ${corner_name[$corner]}, standard cells with their clock trees, SRAMs and pads left out, in mW"
  row level idle peak "unannotated pins idle / peak"
  row "chip top" "$(milliwatts "${power[${corner}_chip_idle]}")" "$(milliwatts "${power[${corner}_chip_workload]}")" \
    "${pins[${corner}_chip_idle]} / ${pins[${corner}_chip_workload]}"
  for part in $parts; do
    row "$part" "$(milliwatts "${power[${corner}_part_idle]}")" "$(milliwatts "${power[${corner}_$part]}")" \
      "leakage only / ${pins[${corner}_$part]}"
  done
  row chip "$(milliwatts "${idle[$corner]}")" "$(milliwatts "${peak[$corner]}")" "on the chip's workload"
  row "partition bench" "" "$(milliwatts "${power[${corner}_part_workload]}")" \
    "${pins[${corner}_part_workload]} unannotated, $part_count of them give $(milliwatts "$bench_peak" | tr -d ' ') mW peak and $bench_ratio%"
  echo "power: $corner: idle $(milliwatts "${idle[$corner]}" | tr -d ' ') mW, peak $(milliwatts "${peak[$corner]}" | tr -d ' ') mW, ratio ${ratio[$corner]}%"
done

# Refuse figures from views that changed during the run
for view in $views; do
  original=$(md5sum < "${view#*=}" | cut -d' ' -f1)
  grep -q "^$original  ./${view%%=*}\$" "$out/inputs.md5" \
    || finish FAIL "${view#*=} changed during the run, so run again"
done

# Compare each unrounded ratio with the bound
over=""
figures=""
for corner in $corners; do
  figures="$figures${figures:+ and }${ratio[$corner]}% at the $corner corner"
  if ! awk -v idle="${idle[$corner]}" -v peak="${peak[$corner]}" -v bound="$bound" \
       'BEGIN { exit !(100 * idle / peak <= bound) }'; then
    over="$over${over:+ and }${ratio[$corner]}% at the $corner corner"
  fi
done
[ -z "$over" ] || finish FAIL "idle standard-cell power is above $bound% of peak: $over"
finish PASS "idle standard-cell power is within $bound% of peak: $figures"
