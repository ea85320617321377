#!/usr/bin/env bash
# Scan shift on the final netlists with routed delays

set -u -o pipefail
source "$(dirname "$0")/sim_common.sh"

level=${1:-}
corners=${TIMED_CORNERS:-slow fast}
sdf_source=${TIMED_SDF:-}
require SIM_KIT_RUN
[ -n "$sdf_source" ] || require PNR_RUN
out=$SIM_BUILD/scan_timed_$level
rm -rf "$out"
mkdir -p "$out"
part_build=$(dirname "$PART_NETLIST")
chip_build=$(dirname "$CHIP_NETLIST")

# Snapshot the netlists, which the flow may rewrite meanwhile
case $level in
  part)
    require_file "$PART_NETLIST" "$part_build/6_final.odb" "$part_build/6_final.spef"
    cp "$PART_NETLIST" "$out/ecd_part.v"
    netlists=("$out/ecd_part.v")
    trace=(--top ecd_part --chain 'scan_in[0]:scan_out[0]' --chain 'scan_in[1]:scan_out[1]')
    models="$cell_models $sram_models"
    ;;
  chip)
    require_file "$PART_NETLIST" "$CHIP_NETLIST" "$part_build/6_final.odb" "$part_build/6_final.spef" \
      "$chip_build/6_final.odb" "$chip_build/6_final.spef"
    cp "$PART_NETLIST" "$out/ecd_part.v"
    cp "$CHIP_NETLIST" "$out/ecd_chip.v"
    netlists=("$out/ecd_part.v" "$out/ecd_chip.v")
    trace=(--top ecd_chip --block ecd_part)
    for chain in 0 1 2 3 4 5 6 7; do
      trace+=(--chain "adc$((chain / 2))_data[$((chain % 2))]:out_data[$chain]:$((chain / 2))")
    done
    models="$cell_models $sram_models $pad_models tests/netlist/ecd_netlist_cells.sv"
    ;;
  *)
    echo "usage: scan_timed_sim.sh part|chip"
    exit 2
    ;;
esac
for corner in $corners; do
  [[ $corner == slow || $corner == fast ]] || finish FAIL "corner '$corner' is not slow or fast"
done
echo "scan timed: $level at $corners, netlists ${netlists[*]}"

# Trace every chain from its output back to its input
python3 scripts/scan_trace.py "${netlists[@]}" "${trace[@]}" \
  --plusargs "$out/chains.args" --list "$out/chains.txt" 2>&1 | tee "$out/trace.log"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
  finish FAIL "$level scan chains do not trace, see $out/trace.log"
fi

# Write the SDF of one level at one corner from its routed layout
write_sdf() {
  local name=$1 corner=$2 build=$3 sdc=$4
  local sdf=$out/$name.$corner.sdf
  echo "sdf: $sdf from $build/6_final.odb and $sdc"
  if ! SDF_LEVEL=${name#ecd_} SDF_CORNER=$corner BUILD_DIR=$build PART_BUILD=$part_build SDC_FILE=$sdc SDF_FILE=$sdf \
       $PNR_RUN scripts/write_sdf.tcl > "$out/$name.$corner.sdf.log" 2>&1 || [ ! -s "$sdf" ]; then
    grep -E '^(FAIL|Error|\[ERROR)' "$out/$name.$corner.sdf.log" | sed 's/^/  /'
    finish FAIL "no SDF of $name at the $corner corner, see $out/$name.$corner.sdf.log"
  fi
  grep '^sdf ' "$out/$name.$corner.sdf.log" | sed 's/^/  /'
}

# Take each corner's SDF, written here or given in TIMED_SDF
names=(ecd_part)
[ "$level" = chip ] && names+=(ecd_chip)
for corner in $corners; do
  for name in "${names[@]}"; do
    if [ -n "$sdf_source" ]; then
      require_file "$sdf_source/$name.$corner.sdf"
      cp "$sdf_source/$name.$corner.sdf" "$out/"
      echo "sdf: $out/$name.$corner.sdf from $sdf_source"
    elif [ "$name" = ecd_part ]; then
      write_sdf "$name" "$corner" "$part_build" sdc/ecd_part_shift.sdc
    else
      write_sdf "$name" "$corner" "$chip_build" sdc/ecd_chip_shift.sdc
    fi
  done
done

# Shift the patterns at each corner, side by side
# The slow corner takes the SDF's maximum delays and the fast corner its
# minimum ones, so that each corner is run where its check binds. A run is
# stopped after 20 minutes, three times what the chip takes.
declare -A runs
for corner in $corners; do
  delays=MAXIMUM
  [ "$corner" = fast ] && delays=MINIMUM
  files=(+sdf="$out/ecd_$level.$corner.sdf" +delays=$delays)
  [ "$level" = chip ] && files+=(+part_sdf="$out/ecd_part.$corner.sdf")
  (
    simulate "$out/sim_$corner.log" timeout 1200 $SIM_KIT_RUN --top "ecd_${level}_scan_timed_tb" $models "${netlists[@]}" \
      tests/netlist/ecd_scan_shifter.sv tests/netlist/ecd_scan_timing.sv "tests/netlist/ecd_${level}_scan_timed_tb.sv" \
      -f "$out/chains.args" "${files[@]}" 2>&1 | sed -u "s/^/$corner /"
  ) &
  runs[$corner]=$!
done
failed=()
for corner in $corners; do
  wait "${runs[$corner]}" || failed+=("$corner")
done
[ ${#failed[@]} -eq 0 ] || finish FAIL "$level timed scan shift at ${failed[*]}, see $out/sim_*.log"

# Refuse any line that the bench did not print, such as an SDF entry that
# found no cell
for corner in $corners; do
  foreign=$(grep -c -v -E '^(shift|PASS|FAIL):' "$out/sim_$corner.log")
  if [ "$foreign" -gt 0 ]; then
    grep -v -E '^(shift|PASS|FAIL):' "$out/sim_$corner.log" | head -5 | sed 's/^/  /'
    finish FAIL "$level timed scan shift at $corner printed $foreign lines of its own, see $out/sim_$corner.log"
  fi
done
finish PASS "$level scan chains shifted with routed delays at $corners: $(grep -o 'length[0-9]*=[0-9]*' "$out/chains.args" | cut -d= -f2 | paste -sd' ')"
