#!/usr/bin/env bash
# Timed scan shift on bad inputs

set -u -o pipefail
cd "$(dirname "$0")/../.."

levels=${1:-part chip}
out=build/sim/scan_timed_cases
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
started=$SECONDS

# Take the simulator and layout commands from the make include unless given
export THREADS=${THREADS:-2}
for name in SIM_KIT_RUN PNR_RUN; do
  if [ -z "${!name:-}" ]; then
    value=$(make -s --no-print-directory -f tools/tools.mk --eval 'print-%: ; @echo $($*)' "print-$name" THREADS="$THREADS")
    if [ -z "$value" ]; then
      echo "FAIL: $name is neither set nor defined in tools/tools.mk"
      exit 1
    fi
    export "$name=$value"
  fi
done
for input in build/part/6_final.v build/part/6_final.odb build/part/6_final.spef \
             build/chip/6_final.v build/chip/6_final.odb build/chip/6_final.spef; do
  if [ ! -f "$input" ]; then
    echo "FAIL: $input is missing; run make flow first"
    exit 1
  fi
done

# Write the good SDF of the fast corner
good=$out/good
mkdir -p "$good"
for level in part chip; do
  echo "=== good SDF of ecd_$level"
  SDF_LEVEL=$level SDF_CORNER=fast BUILD_DIR=build/$level PART_BUILD=build/part SDC_FILE=sdc/ecd_${level}_shift.sdc \
    SDF_FILE=$good/ecd_$level.fast.sdf $PNR_RUN scripts/write_sdf.tcl > "$good/ecd_$level.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$good/ecd_$level.fast.sdf" ]; then
    tail -n 20 "$good/ecd_$level.log"
    echo "FAIL: cannot write the SDF of ecd_$level"
    exit 1
  fi
done

# Edit one SDF into a case folder: drop, foreign, late or hold
edit() {
  local action=$1 name=$2 folder=$3
  mkdir -p "$folder"
  python3 - "$action" "$good/$name.fast.sdf" "$folder/$name.fast.sdf" <<'EOF'
import re
import sys

action, source, target = sys.argv[1:]
text = open(source).read()
cells = [match.start() for match in re.finditer(r"^ \(CELL\n", text, re.M)]
if not cells:
    sys.exit(f"{source}: no CELL entry")

# Pick a flop whose scan input comes straight from another flop's output
links = re.findall(r"^    \(INTERCONNECT (\S+)/Q (\S+)/SCD ", text, re.M)
if len(links) < 100:
    sys.exit(f"{source}: only {len(links)} flop-to-flop scan links")
victim = re.escape(links[99][1])

if action == "drop":
    text = text[:cells[0]] + ")\n"
elif action == "foreign":
    entry = (' (CELL\n  (CELLTYPE "sg13g2_buf_1")\n  (INSTANCE no_such_cell)\n  (DELAY\n   (ABSOLUTE\n'
             '    (IOPATH A X (0.1000::0.1000) (0.1000::0.1000))\n   )\n  )\n )\n')
    text = text[:cells[1]] + entry + text[cells[1]:]
elif action == "late":
    # Make the flop's clock 3 ns late, far past its neighbour's clock to output
    pattern = rf"^(    \(INTERCONNECT \S+ {victim}/CLK) \(\S+\) \(\S+\)\)$"
    text, count = re.subn(pattern, r"\1 (3.0000::3.0000) (3.0000::3.0000))", text, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: {count} clock wires into {links[99][1]}")
elif action == "hold":
    # Make the flop hold its scan input for 2 ns after the clock
    start = re.search(rf"^  \(INSTANCE {victim}\)$", text, re.M)
    if not start:
        sys.exit(f"{source}: no cell {links[99][1]}")
    end = text.index("\n )\n", start.end())
    cell, count = re.subn(r"\(HOLD \((posedge|negedge) SCD\) \(posedge CLK\) \(\S+\)\)",
                          r"(HOLD (\1 SCD) (posedge CLK) (2.0000::2.0000))", text[start.end():end])
    if count != 2:
        sys.exit(f"{source}: {count} scan input hold checks in {links[99][1]}")
    text = text[:start.end()] + cell + text[end:]
open(target, "w").write(text)
flop = f", flop {links[99][1]}" if action in ("late", "hold") else ""
print(f"case: {action} {target}{flop}")
EOF
}

# Run one level at the fast corner on the SDF in a folder, which must end as given
expect() {
  local name=$1 level=$2 wanted=$3 pattern=$4 folder=$5
  shift 5
  echo "=== $name"
  env SIM_BUILD="$out/$name" TIMED_CORNERS=fast TIMED_SDF="$folder" "$@" \
    bash scripts/scan_timed_sim.sh "$level" > "$out/$name.log" 2>&1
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

if [[ " $levels " == *" part "* ]]; then
  # Give no SDF, and no layout command to write one
  mkdir -p "$out/no_sdf"
  expect part_no_sdf part fail "$out/no_sdf/ecd_part.fast.sdf is missing, so nothing was simulated" "$out/no_sdf"
  expect part_no_layout_tool part fail "PNR_RUN is not set, so nothing was simulated" "" PNR_RUN=

  # Make one chain flop's clock late, so that it takes its neighbour's new bit
  edit late ecd_part "$out/late_clock" || exit 1
  expect part_late_clock part fail "^fast +FAIL: partition scan shift with MINIMUM delays, [1-9][0-9]* mismatches" "$out/late_clock"

  # Give the same flop a hold time of 2 ns on its scan input
  edit hold ecd_part "$out/long_hold" || exit 1
  expect part_long_hold part fail "^fast +FAIL: partition scan shift with MINIMUM delays, [0-9]+ mismatches, [1-9][0-9]* timing check violations" \
    "$out/long_hold"

  # Leave every cell out of the SDF, then add a cell that the netlist lacks
  edit drop ecd_part "$out/no_cells" || exit 1
  expect part_no_cells part fail "scan_out\[0\] changes within 0.100 ns of the clock edge, so no delay was annotated" "$out/no_cells"
  edit foreign ecd_part "$out/foreign_cell" || exit 1
  expect part_foreign_cell part fail "^FAIL: part timed scan shift at fast printed [0-9]+ lines of its own" "$out/foreign_cell"
fi

if [[ " $levels " == *" chip "* ]]; then
  # Give the partition copies an SDF without cells under a good top
  edit drop ecd_part "$out/chip_part_undelayed" || exit 1
  cp "$good/ecd_chip.fast.sdf" "$out/chip_part_undelayed/"
  expect chip_part_undelayed chip fail "u_part0 scan_out\[0\] changes within 0.100 ns of the clock edge, so no delay was annotated" \
    "$out/chip_part_undelayed"
fi

echo "cases: $passed passed, $failed failed ($((SECONDS - started)) s)"
[ "$failed" -eq 0 ]
