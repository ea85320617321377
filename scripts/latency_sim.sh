#!/bin/bash
# Latency from a carrier period's last sample at a partition input register to
# its axis word at the framer input, in the chip workload and in the cases that
# move the partitions' window ends: a lone partition reset, ports started one
# at a time in each order, and dropped frames. The ADC frames of all four ports
# start together, so that planes of different ports meet at the transform.
# The tie cases run ports 0 and 1 half a frame apart and realign partitions 0
# and 1 in turn, by partition reset (tie_walk) or port enable (tie_enable), or
# every port at once after all were disabled (tie_all), and also fail when a
# count moves against the others. tie_chain runs ports 1, 2 and 3 at 40, 70 and
# 20 ns after port 0 and realigns partitions 1, 2 and 0 on each other in turn.
#
# Usage: scripts/latency_sim.sh [--case NAME] [--stagger NS,...] [bound in core cycles, default 33]
# --case runs the case NAME alone, or the cases whose names begin with NAME_.
# --stagger runs the tie cases at each of the given port staggers instead of
# the default one.
# RTL_DIR names another tree whose rtl/ is simulated instead of this one, and
# LATENCY_OUT the folder for the build and the logs (default build/latency).
# It probes ecd_part's smp_valid_r and smp_channel_r, the res_valid and
# res_channel outputs of each partition, and ecd_framer's framer_in_valid and
# framer_in_word.

set -uo pipefail
cd "$(dirname "$0")/.."

bound=33
only=""
staggers=40.4
while [ $# -gt 0 ]; do
  case $1 in
    --case)
      [ $# -ge 2 ] || { echo "LATENCY FAIL --case needs a name"; exit 1; }
      only=$2
      shift 2
      ;;
    --stagger)
      [ $# -ge 2 ] || { echo "LATENCY FAIL --stagger needs a list"; exit 1; }
      staggers=${2//,/ }
      shift 2
      ;;
    *)
      bound=$1
      shift
      ;;
  esac
done
rtl_dir=${RTL_DIR:-.}
out=${LATENCY_OUT:-build/latency}
threads=${THREADS:-4}
mkdir -p "$out/cases"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
rtl=$(python3 -c "import json; print(' '.join('$rtl_dir/' + f for f in json.load(open('designs/ecd_chip.json'))['files']))") \
  || { echo "LATENCY FAIL cannot read designs/ecd_chip.json"; exit 1; }
bench=$(python3 -c "import json; print(' '.join(json.load(open('designs/ecd_chip.json'))['bench']['files']))") \
  || { echo "LATENCY FAIL cannot read designs/ecd_chip.json"; exit 1; }
for file in $rtl $bench tests/latency/ecd_latency_tb.sv; do
  [ -f "$file" ] || { echo "LATENCY FAIL missing $file"; exit 1; }
done

# Rebuild only when a source is newer than the last build. The bench is compiled
# without optimization, because its one large file takes minutes otherwise.
binary="$out/obj/Vecd_latency_tb"
newer=""
if [ -x "$binary" ]; then
  newer=$(find $rtl $bench tests/latency/ecd_latency_tb.sv tb/models/kit_cells.sv tb/models/ecd_sram_models.sv -newer "$binary" | head -1)
fi
if [ ! -x "$binary" ] || [ -n "$newer" ]; then
  echo "building the latency bench from $rtl_dir/rtl"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module ecd_latency_tb -Mdir "$out/obj" -j "$threads" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/models/ecd_sram_models.sv \
    "$pads" tb/models/kit_cells.sv $rtl $bench tests/latency/ecd_latency_tb.sv > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "LATENCY FAIL build"; exit 1; }
fi

# List the cases: name and plusargs
cases=("workload|+case=workload")
for part in 0 1 2 3; do
  cases+=("reset_p$part|+case=reset +part=$part")
done
for order in 0123 0132 0213 0231 0312 0321 1023 1032 1203 1230 1302 1320 \
             2013 2031 2103 2130 2301 2310 3012 3021 3102 3120 3201 3210; do
  cases+=("enable_$order|+case=enable +order=$order")
done
for part in 0 1 2 3; do
  cases+=("drop_p$part|+case=drop +part=$part +frames=1")
  cases+=("drops_p$part|+case=drop +part=$part +frames=0")
done

# Name the tie cases by their stagger when more than one is given
for stagger in $staggers; do
  suffix=""
  [ "$staggers" = "$stagger" ] || suffix="_s$stagger"
  for by in walk enable all; do
    cases+=("tie_$by$suffix|+case=tie_$by +adc_stagger_ns=$stagger +workload_ns=300000")
  done
done
cases+=("tie_chain|+case=tie_chain +adc_stagger_ns=0 +port1_ns=40 +port2_ns=70 +port3_ns=20 +realignments=3 +workload_ns=300000")

# Keep the chosen cases
if [ -n "$only" ]; then
  chosen=()
  for entry in "${cases[@]}"; do
    name=${entry%%|*}
    if [ "$name" = "$only" ] || [[ $name == "${only}_"* ]]; then
      chosen+=("$entry")
    fi
  done
  [ ${#chosen[@]} -gt 0 ] || { echo "LATENCY FAIL no case named $only"; exit 1; }
  cases=("${chosen[@]}")
fi

# Run one case and write its summary line
run_case() {
  local name=${1%%|*}
  local args=${1#*|}
  local log="$out/cases/$name.log"
  local status=pass
  local reason=""
  local stagger=+adc_stagger_ns=0
  [[ $args == *adc_stagger_ns=* ]] && stagger=""
  # shellcheck disable=SC2086
  timeout 1200 "$binary" +test=workload +keep_going $stagger +period_ns=6.4 $args > "$log" 2>&1
  local code=$?
  local line
  line=$(grep "^LATENCY words" "$log" | tail -1)
  local words
  local worst
  words=$(echo "$line" | awk '{print $3}')
  worst=$(echo "$line" | awk '{print $7}')
  local unmatched
  unmatched=$(grep "^LATENCY partition depth" "$log" | tail -1 | awk '{print $(NF-1)}')
  local after
  after=$(grep "^LATENCY worst" "$log" | tail -1 | awk '{print $(NF-7)}')
  if [ -z "$words" ] || [ -z "$worst" ]; then
    status=fail
    reason="no latency line (exit code $code)"
    words=0
    worst=-1
  elif [ "$words" -eq 0 ]; then
    status=fail
    reason="no axis word was measured"
  else
    if [ "$worst" -gt "$bound" ]; then
      status=fail
      reason="$worst cycles, bound $bound"
    fi
    if [ "${unmatched:-x}" != "0" ]; then
      status=fail
      reason="${reason:+$reason, }${unmatched:-unknown} axis words or results without their window"
    fi
    if [ "$name" != workload ] && ! grep -q "^LATENCY CASE done" "$log"; then
      status=fail
      local told
      told=$(grep "^LATENCY CASE" "$log" | tail -1 | cut -d' ' -f3-)
      reason="${reason:+$reason, }${told:-"the case did not finish (exit code $code)"}"
    fi
  fi
  echo "$name $status $words $worst $reason" > "$out/cases/$name.result"
  echo "CASE $name: $words words, worst $worst cycles, ${after:-?} after the last step, $status${reason:+ ($reason)}"
}

# Run the cases, a few at a time
echo "running ${#cases[@]} cases on $threads threads"
rm -f "$out"/cases/*.result
running=0
for entry in "${cases[@]}"; do
  if [ "$running" -ge "$threads" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_case "$entry" &
  running=$((running + 1))
done
wait

# The workload's own lines, as before
if [ -f "$out/cases/workload.log" ]; then
  grep -E "^(FIGURE|BENCH)" "$out/cases/workload.log" || true
  grep "^LATENCY words" "$out/cases/workload.log" | tail -1
fi

# Sum up
worst=0
failed=()
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  if [ ! -f "$out/cases/$name.result" ]; then
    failed+=("$name")
    continue
  fi
  read -r _ status _ case_worst _ < "$out/cases/$name.result"
  if [ "$status" != pass ]; then
    failed+=("$name")
  fi
  if [ "$case_worst" -gt "$worst" ]; then
    worst=$case_worst
  fi
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "failed cases: ${failed[*]}"
  echo "LATENCY FAIL ${#failed[@]} of ${#cases[@]} cases, worst $worst cycles, bound $bound"
  exit 1
fi
echo "LATENCY PASS $worst cycles, bound $bound"
