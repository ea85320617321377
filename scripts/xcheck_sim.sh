#!/usr/bin/env bash
# Four-state reset check on the RTL

set -u -o pipefail
source "$(dirname "$0")/sim_common.sh"

level=${1:-}
replace=${2:-}
design=${XCHECK_DESIGN:-designs/ecd_$level.json}
tree=${XCHECK_TREE:-.}
require SIM_KIT_RUN
out=$SIM_BUILD/xcheck_$level
rm -rf "$out"
mkdir -p "$out"

case $level in
  part) models="$sram_models" ;;
  chip) models="$sram_models $pad_models" ;;
  *)
    echo "usage: xcheck_sim.sh part|chip [SOURCE=COPY]"
    exit 2
    ;;
esac
require_file "$design"

# Take the sources from the design description, with one file swapped if asked
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  "$design" > "$out/sources.f" || finish FAIL "no source list for $level in $design"
if [ -n "$replace" ]; then
  original=${replace%%=*}
  copy=${replace#*=}
  grep -qx "$original" "$out/sources.f" || finish FAIL "$original is not a source of $level"
  sed -i "s|^$original\$|$copy|" "$out/sources.f"
  echo "xcheck: $level, $original replaced by $copy"
fi
echo "xcheck: $level, $(wc -l < "$out/sources.f") sources of $design, benches from $tree"

# Release reset with the inputs idle and sample every output each cycle
simulate "$out/sim.log" $SIM_KIT_RUN --top "ecd_${level}_xcheck_tb" $models "$tree/tb/models/kit_cells.sv" \
  -f "$out/sources.f" "$tree/tests/netlist/ecd_xcheck_probe.sv" "$tree/tests/netlist/ecd_${level}_xcheck_tb.sv" \
  || finish FAIL "$level RTL shows X or Z after reset, see $out/sim.log"
finish PASS "$level RTL holds no X or Z on outputs and control pins after reset"
