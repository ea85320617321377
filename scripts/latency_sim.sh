#!/bin/bash
# Latency from a carrier period's last sample at a partition input register to
# its axis word at the framer input, measured in the chip workload.
#
# Usage: scripts/latency_sim.sh [bound in core cycles, default 33]
# It probes ecd_part's smp_valid_r, smp_channel_r and smp_gap_r in each
# partition and ecd_framer's framer_in_valid and framer_in_word.

set -euo pipefail
cd "$(dirname "$0")/.."

bound=${1:-33}
out=build/latency
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/ecd_chip.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('designs/ecd_chip.json'))['bench']['files']))")

# Rebuild only when a source is newer than the last build
binary="$out/obj/Vecd_latency_tb"
newer=""
if [ -x "$binary" ]; then
  newer=$(find $rtl $bench tests/latency/ecd_latency_tb.sv tb/models/kit_cells.sv tb/models/ecd_sram_models.sv -newer "$binary" | head -1)
fi
if [ ! -x "$binary" ] || [ -n "$newer" ]; then
echo "building the latency bench"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module ecd_latency_tb -Mdir "$out/obj" -j 4 \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/models/ecd_sram_models.sv \
  "$pads" tb/models/kit_cells.sv $rtl $bench tests/latency/ecd_latency_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "LATENCY FAIL build"; exit 1; }
fi

echo "running the workload"
"$binary" +test=workload +period_ns=6.4 > "$out/run.log" 2>&1 || true
grep -E "^(FIGURE|BENCH)" "$out/run.log" || true
line=$(grep "^LATENCY words" "$out/run.log" || true)
echo "$line"

words=$(echo "$line" | awk '{print $3}')
worst=$(echo "$line" | awk '{print $7}')
if [ -z "$words" ] || [ "$words" -eq 0 ]; then
  echo "LATENCY FAIL no axis word was measured"
  exit 1
fi
if [ "$worst" -gt "$bound" ]; then
  echo "LATENCY FAIL $worst cycles, bound $bound"
  exit 1
fi
echo "LATENCY PASS $worst cycles, bound $bound"
