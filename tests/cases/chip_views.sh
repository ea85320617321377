#!/usr/bin/env bash
# Chip views check on bad inputs

set -u -o pipefail
cd "$(dirname "$0")/../.."

handoff=${HANDOFF:-build/handoff}
database=${CHIP_VIEWS_DEF:-build/chip/6_final.def}
out=${CHIP_VIEWS_OUT:-build/chip_views/cases}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

for input in "$handoff/ecd_chip.v" "$handoff/ecd_chip.lef" "$database" \
             "$handoff/ecd_chip_slow.lib" "$handoff/ecd_chip_typ.lib" "$handoff/ecd_chip_fast.lib"; do
  if [ ! -f "$input" ]; then
    echo "FAIL: $input is missing; run make handoff first"
    exit 1
  fi
done

# Run the check with one view swapped, which must end as given
expect() {
  local name=$1 wanted=$2 pattern=$3 lef=$4 slow=$5
  echo "=== $name"
  python3 scripts/check_chip_views.py --netlist "$handoff/ecd_chip.v" --def "$database" --lef "$lef" \
    --lib slow="$slow" --lib typ="$handoff/ecd_chip_typ.lib" --lib fast="$handoff/ecd_chip_fast.lib" \
    > "$out/$name.log" 2>&1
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

lef=$handoff/ecd_chip.lef
slow=$handoff/ecd_chip_slow.lib
expect good pass '^PASS: chip views' "$lef" "$slow"

# Drop the spi_miso pin from the abstract
awk '/^  PIN spi_miso$/ {skip = 1} !skip {print} /^  END spi_miso$/ {skip = 0}' "$lef" > "$out/no_pin.lef"
expect abstract_pin fail '^FAIL: abstract pins .*spi_miso' "$out/no_pin.lef" "$slow"

# Turn rst_n into an output in the abstract
awk '/^  PIN rst_n$/ {pin = 1} pin && /DIRECTION INPUT/ {sub("INPUT", "OUTPUT"); pin = 0} {print}' "$lef" > "$out/direction.lef"
expect abstract_direction fail '^FAIL: abstract directions .*rst_n' "$out/direction.lef" "$slow"

# Grow the abstract by 7.4 um, the die of the plan
sed 's/SIZE 2792.6 BY 2792.6/SIZE 2800 BY 2800/' "$lef" > "$out/size.lef"
expect abstract_size fail '^FAIL: abstract size' "$out/size.lef" "$slow"

# Give the slow model the typical corner's supply
sed 's/nom_voltage : 1.08;/nom_voltage : 1.2;/' "$slow" > "$out/supply.lib"
expect model_supply fail '^FAIL: model slow conditions' "$lef" "$out/supply.lib"

# Strip every timing arc from the slow model's out_clk
awk '/pin\("out_clk"\)/ {pin = 1} pin && /timing\(\)/ {sub("timing\\(\\)", "timing_removed()")} pin && /^    }$/ {pin = 0} {print}' "$slow" > "$out/untimed.lib"
expect model_arcs fail '^FAIL: model slow output arcs .*out_clk' "$lef" "$out/untimed.lib"

echo "chip views cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
