#!/usr/bin/env bash
# Stricter antenna check of a GDS

set -u -o pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOP_CELL OUT_DIR"
  exit 2
fi
gds=$1
top=$2
out=$3
python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

if [ ! -f "$gds" ]; then
  echo "FAIL: cannot read $gds"
  exit 1
fi
if [ ! -f "$decks/antenna.drc" ]; then
  echo "FAIL: no antenna deck at $decks/antenna.drc"
  exit 1
fi
if ! command -v klayout > /dev/null; then
  echo "FAIL: klayout is not on the PATH"
  exit 1
fi
mkdir -p "$out"
gds=$(realpath "$gds")
out=$(realpath "$out")

# Write the stricter copy of the kit's deck
# The kit's deck takes a net as protected when any diode joins it, even one
# that only a higher metal reaches, so partition pins and the gates they
# drive pass unseen. The copy counts only a diode on the net being judged.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"

# Refuse a deck that the edits did not reach
for edited in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$edited" "$out/strict.drc"; then
    echo "FAIL: the kit's antenna deck has changed, no line takes: $edited"
    exit 1
  fi
done

# Run the deck
echo "antenna: $top in $gds"
rm -f "$out/$top.lyrdb"
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/$top.lyrdb" \
  > "$out/$top.log" 2>&1
status=$?
echo "antenna: deck ended with exit $status after $(( $(date +%s) - start )) s, log $out/$top.log"
if [ "$status" -ne 0 ] || [ ! -f "$out/$top.lyrdb" ]; then
  tail -n 20 "$out/$top.log"
  echo "FAIL: the deck gave no report for $top"
  exit 1
fi

# Count the items of each rule
"$python" - "$out/$top.lyrdb" "$top" <<'PYTHON'
import sys

import klayout.rdb as rdb

report, top = sys.argv[1:]
database = rdb.ReportDatabase("")
database.load(report)
rules = 0
items = 0
for category in database.each_category():
    rules += 1
    count = category.num_items()
    items += count
    if count:
        print(f"OVER: {category.name()} {count} items ({category.description})")
if rules < 30:
    print(f"FAIL: {report} holds {rules} rules, fewer than the deck's 31")
    sys.exit(1)
if items:
    print(f"FAIL: {top} has {items} antenna items in {rules} rules")
    sys.exit(1)
print(f"PASS: {top} has no antenna item in {rules} rules")
PYTHON
