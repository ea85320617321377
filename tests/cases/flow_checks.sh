#!/usr/bin/env bash
# Flow checks on bad inputs
#
# Each bad input is made here from the placed layouts and reports in build/,
# and each check must fail on it with the line that names the fault.

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=build/flow_cases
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

for input in build/part/5_place.def build/part/5_place.odb build/part/6_final.def build/chip/5_place.odb \
    build/chip/6_final.def; do
  if [ ! -f "$input" ]; then
    echo "FAIL: $input is missing; run make flow first"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Turn the carrier table upright
sed -E '/^ *- u_carrier_table\.u_macro /s/ FS ;/ N ;/' build/part/5_place.def > "$out/part_upright_table.def"
expect part_upright_table fail "^FAIL: table SRAM on the south edge, MX \(u_carrier_table" \
  python3 scripts/check_part_floorplan.py --routed build/part/6_final.def "$out/part_upright_table.def"

# Stretch the partition to 1.2 times its width
awk '/^DIEAREA / { $8 = int($7 * 1.2) } { print }' build/part/5_place.def > "$out/part_tall.def"
expect part_tall fail "^FAIL: outline ratio \(.*ratio 1\.2000" \
  python3 scripts/check_part_floorplan.py --routed build/part/6_final.def "$out/part_tall.def"

# Drop every tenth row of the routed partition, which lifts it out of 62% +- 1
awk '/^ROW / && ++rows % 10 == 0 { next } { print }' build/part/6_final.def > "$out/part_short_rows.def"
expect part_short_rows fail "^FAIL: routed utilization 62% \+- 1 \((6[4-9]|[7-9][0-9])\.[0-9]%" \
  python3 scripts/check_part_floorplan.py --routed "$out/part_short_rows.def" build/part/5_place.def

# Leave the routed partition out
expect part_no_routed fail "^FAIL: routed utilization 62% \+- 1 \(no routed layout" \
  python3 scripts/check_part_floorplan.py --routed "$out/no_such_level/6_final.def" build/part/5_place.def

# Drop the south-west partition 20 um, widening its channel to 50 um
cat > "$out/chip_wide_channel.tcl" <<'EOF'
read_db build/chip/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ecd_part"} continue
  lassign [$inst getLocation] x y
  if {$x < 1000 * $dbu && $y < 1000 * $dbu} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 20 * $dbu}]
    $inst setPlacementStatus FIRM
  }
}
write_db build/flow_cases/chip_wide_channel.odb
EOF
$PNR_RUN "$out/chip_wide_channel.tcl" > "$out/chip_wide_channel.make.log" 2>&1
CHECK_ROUTED_DEF=build/chip/6_final.def \
  expect chip_wide_channel fail "^FAIL +west channel at most 30 um +50.00 um" \
  make --no-print-directory check-chip-floorplan CHECK_CHIP_DB="$out/chip_wide_channel.odb"

# Grow the die back to 2,800 um
cat > "$out/chip_old_die.tcl" <<'EOF'
read_db build/chip/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::Rect 0 0 [expr {2800 * $dbu}] [expr {2800 * $dbu}]]
write_db build/flow_cases/chip_old_die.odb
EOF
$PNR_RUN "$out/chip_old_die.tcl" > "$out/chip_old_die.make.log" 2>&1
CHECK_ROUTED_DEF=build/chip/6_final.def \
  expect chip_old_die fail "^FAIL +die 2792.6 um square +2800.0 x 2800.0 um" \
  make --no-print-directory check-chip-floorplan CHECK_CHIP_DB="$out/chip_old_die.odb"

# Cut the VSS ring, as a partition strap under it would
cat > "$out/chip_cut_ring.tcl" <<'EOF'
read_db build/chip/5_place.odb
set block [ord::get_db_block]
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getWireShapeType] eq "RING"} {
      odb::dbSBox_destroy $box
      break
    }
  }
}
write_db build/flow_cases/chip_cut_ring.odb
EOF
$PNR_RUN "$out/chip_cut_ring.tcl" > "$out/chip_cut_ring.make.log" 2>&1
CHECK_ROUTED_DEF=build/chip/6_final.def \
  expect chip_cut_ring fail "^FAIL +VSS ring unbroken +3 ring segments" \
  make --no-print-directory check-chip-floorplan CHECK_CHIP_DB="$out/chip_cut_ring.odb"

# Drop every fifth row of the routed top, which lifts it out of 64% +- 1
awk '/^ROW / && ++rows % 5 == 0 { next } { print }' build/chip/6_final.def > "$out/chip_short_rows.def"
CHECK_ROUTED_DEF="$out/chip_short_rows.def" \
  expect chip_short_rows fail "^FAIL +routed rows at 64% \+- 1 +(6[7-9]|[7-9][0-9])\.[0-9]%" \
  make --no-print-directory check-chip-floorplan

# Leave the routed top out
CHECK_ROUTED_DEF="$out/no_such_level/6_final.def" \
  expect chip_no_routed fail "^FAIL +routed rows at 64% \+- 1 +no routed layout" \
  make --no-print-directory check-chip-floorplan

# Read a bad SDC, overlap two SRAMs and open a supply pin
cat > "$out/part_bad.sdc" <<'EOF'
create_clock -name core_clk -period 6.4 [get_ports core_clk]
set_input_delay 1.0 -clock core_clk [get_ports no_such_port]
EOF
cat > "$out/part_bad.tcl" <<'EOF'
source flow/common/kit.tcl
source scripts/check_slack.tcl
read_db build/part/5_place.odb
tee -file build/flow_cases/part_bad/5_place.sdc.rpt {read_sdc build/flow_cases/part_bad.sdc}
set block [ord::get_db_block]
set carrier [$block findInst u_carrier_table.u_macro]
set temperature [$block findInst u_temperature_table.u_macro]
$temperature setPlacementStatus PLACED
$temperature setLocation {*}[$carrier getLocation]
$temperature setPlacementStatus FIRM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_check_reports build/flow_cases/part_bad/5_place
EOF
mkdir -p "$out/part_bad"
$PNR_RUN "$out/part_bad.tcl" > "$out/part_bad.make.log" 2>&1
expect slack_unmatched fail "^FAIL: ecd_part constraints all match \([1-9]" \
  python3 scripts/check_slack.py --pending /dev/null ecd_part="$out/part_bad/5_place"
expect slack_unconstrained fail "^FAIL: ecd_part every endpoint constrained" \
  python3 scripts/check_slack.py --pending /dev/null ecd_part="$out/part_bad/5_place"
expect slack_macro_overlap fail "^FAIL: ecd_part macros legally placed .*overlaps" \
  python3 scripts/check_slack.py --pending /dev/null ecd_part="$out/part_bad/5_place"
expect slack_open_supply fail "^FAIL: ecd_part supply pins connected \(1 unconnected\)" \
  python3 scripts/check_slack.py --pending /dev/null ecd_part="$out/part_bad/5_place"

# Constrain every port but one input
cat > "$out/part_one_open.sdc" <<'EOF'
create_clock -name core_clk -period 6.4 [get_ports core_clk]
set_input_delay 1.0 -clock core_clk [get_ports -filter "direction == input && name != core_clk && name != cfg_write"]
set_output_delay 1.0 -clock core_clk [all_outputs]
EOF
cat > "$out/part_one_open.tcl" <<'EOF'
source flow/common/kit.tcl
source scripts/check_slack.tcl
read_db build/part/5_place.odb
tee -file build/flow_cases/part_one_open/5_place.sdc.rpt {read_sdc build/flow_cases/part_one_open.sdc}
write_check_reports build/flow_cases/part_one_open/5_place
EOF
mkdir -p "$out/part_one_open"
$PNR_RUN "$out/part_one_open.tcl" > "$out/part_one_open.make.log" 2>&1
expect slack_one_unconstrained fail "^FAIL: ecd_part every endpoint constrained \(2 left unconstrained such as cfg_write" \
  python3 scripts/check_slack.py --pending /dev/null ecd_part="$out/part_one_open/5_place"

# Make the worst slack negative, then hold it by pending rows
mkdir -p "$out/part_late"
cp build/part/5_place.sdc.rpt build/part/5_place.constraints.rpt build/part/5_place.legal.rpt "$out/part_late/"
printf 'worst slack max -0.150\ntns max -2.400\n' > "$out/part_late/5_place.slack.rpt"
expect slack_negative fail "^FAIL: ecd_part placed setup slack \(WNS -0.150" \
  python3 scripts/check_slack.py --pending /dev/null ecd_part="$out/part_late/5_place"
printf 'placed_setup_ecd_part -0.20 the canceller update path\n' > "$out/pending_held"
expect slack_pending_held pass "^pass: ecd_part placed setup slack .*pending placed_setup_ecd_part at -0.200" \
  python3 scripts/check_slack.py --pending "$out/pending_held" ecd_part="$out/part_late/5_place"
printf 'placed_setup_ecd_part -0.10 the canceller update path\n' > "$out/pending_short"
expect slack_pending_short fail "^FAIL: ecd_part placed setup slack .*pending placed_setup_ecd_part at -0.100" \
  python3 scripts/check_slack.py --pending "$out/pending_short" ecd_part="$out/part_late/5_place"
expect slack_pending_stale fail "^FAIL: ecd_part placed setup slack .*remove the pending row" \
  python3 scripts/check_slack.py --pending "$out/pending_held" ecd_part=build/part/5_place

# Leave the reports out
expect slack_missing fail "^FAIL: ecd_part placed setup slack \(no worst slack" \
  python3 scripts/check_slack.py --pending /dev/null ecd_part="$out/no_such_level/5_place"

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
