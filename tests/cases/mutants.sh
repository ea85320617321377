#!/usr/bin/env bash
# Surviving mutants of the sign-off run against their checks

set -u -o pipefail
cd "$(dirname "$0")/../.."

root=$(pwd)
out=$root/${SIM_BUILD:-build/sim}/mutants
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
only=${MUTANT_CASES:-}
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

[ -n "${SIM_KIT_RUN:-}" ] || { echo "FAIL: SIM_KIT_RUN is not set, so nothing was simulated"; exit 1; }

# List a tree's sources of one level, or its bench
sources() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1] + '/designs/ecd_' + sys.argv[2] + '.json')); \
    files = design['bench']['files'] if sys.argv[3] == 'bench' else design['files']; \
    print(' '.join(sys.argv[1] + '/' + path for path in files))" "$1" "$2" "${3:-rtl}"
}

# Copy the sources, benches and proofs of the tree for one case
copy_tree() {
  local name=$1
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  cp -a designs rtl model tb tests "$out/$name"/
}

# Replace a text that must occur exactly once
replace() {
  local file=$1 old=$2 new=$3
  if ! python3 - "$file" "$old" "$new" <<'PYTHON'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"replace: '{old}' occurs {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
PYTHON
  then
    failed=$((failed + 1))
  fi
}

# Bind the reset probes of ecd_part into a partition's own copy as well
part_probes() {
  local name=$1
  if ! python3 - tb/chip/ecd_chip_reset_tb.sv "$out/$name/tests/netlist/ecd_part_mutant_probes.sv" <<'PYTHON'
import re, sys
source, probes = sys.argv[1:]
binds = re.findall(r"^bind ecd_part .*?^\);$", open(source).read(), re.M | re.S)
if not binds:
    sys.exit(f"no probes of ecd_part in {source}")
open(probes, "w").write("// Reset probes of the mutated partition\n\n"
                        + "\n\n".join(b.replace("bind ecd_part ", "bind ecd_part_mutant ", 1) for b in binds) + "\n")
PYTHON
  then
    failed=$((failed + 1))
  fi
}

# Give one partition instance its own copy of ecd_part and of one of its
# units, so that a mutation of that copy reaches that instance alone
own_instance() {
  local name=$1 instance=$2 unit=$3
  local rtl=$out/$name/rtl
  sed "s/^module $unit\\b/module ${unit}_mutant/" "$rtl/part/$unit.sv" > "$rtl/part/${unit}_mutant.sv"
  sed -e "s/^module ecd_part\\b/module ecd_part_mutant/" -e "s/^\\(  \\)$unit\\b/\\1${unit}_mutant/" \
    "$rtl/part/ecd_part.sv" > "$rtl/part/ecd_part_mutant.sv"
  grep -q "^  ${unit}_mutant\\b" "$rtl/part/ecd_part_mutant.sv" \
    || { echo "FAIL: ecd_part has no $unit instance"; failed=$((failed + 1)); }
  replace "$rtl/chip/ecd_core.sv" "  ecd_part $instance (" "  ecd_part_mutant $instance ("
  python3 - "$out/$name/designs/ecd_chip.json" "$unit" <<'PYTHON'
import json, sys
path, unit = sys.argv[1:]
design = json.load(open(path))
files = design["files"]
files.insert(files.index("rtl/part/ecd_part.sv") + 1, "rtl/part/ecd_part_mutant.sv")
files.insert(files.index("rtl/part/ecd_part.sv") + 1, f"rtl/part/{unit}_mutant.sv")
json.dump(design, open(path, "w"), indent=2)
PYTHON
  part_probes "$name"
  echo "$name: $instance takes its own ${unit}_mutant"
}

# Give one partition instance its own copy of ecd_part
own_part() {
  local name=$1 instance=$2
  local rtl=$out/$name/rtl
  sed "s/^module ecd_part\\b/module ecd_part_mutant/" "$rtl/part/ecd_part.sv" > "$rtl/part/ecd_part_mutant.sv"
  replace "$rtl/chip/ecd_core.sv" "  ecd_part $instance (" "  ecd_part_mutant $instance ("
  python3 - "$out/$name/designs/ecd_chip.json" <<'PYTHON'
import json, sys
path = sys.argv[1]
design = json.load(open(path))
files = design["files"]
files.insert(files.index("rtl/part/ecd_part.sv") + 1, "rtl/part/ecd_part_mutant.sv")
json.dump(design, open(path, "w"), indent=2)
PYTHON
  part_probes "$name"
  echo "$name: $instance takes its own ecd_part_mutant"
}

# Set the tree's canceller tap count
set_taps() {
  local name=$1 taps=$2
  sed -i -E "s/(localparam int CANCEL_TAPS = )[0-9]+;/\1$taps;/" "$out/$name/rtl/common/ecd_pkg.sv"
  grep -q "CANCEL_TAPS = $taps;" "$out/$name/rtl/common/ecd_pkg.sv" \
    || { echo "FAIL: $name does not take $taps taps"; failed=$((failed + 1)); }
}

# Run one check on a copied tree, which must end as given with the pattern in its log
# A bench check names its test in the last argument.
check() {
  local name=$1 wanted=$2 pattern=$3 kind=$4 from=$5 test=${6:-}
  local log=$out/$name.log
  local status
  if [ -n "$only" ] && [[ " $only " != *" $name "* ]]; then
    return
  fi
  echo "=== $name ($kind on ${from#"$root"/}, must $wanted)"
  case $kind in
    bench)
      $SIM_KIT_RUN --top ecd_chip_tb --timescale 1ns/1ps "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        tb/models/ecd_sram_models.sv tb/models/io_pads.sv tb/models/kit_cells.sv \
        $(sources "$from" chip) $(sources "$from" chip bench) +test="$test" +period_ns=6.4 > "$log" 2>&1
      status=$?
      grep -q "^BENCH PASS" "$log" || [ "$status" -ne 0 ] || status=1
      ;;
    part-bench)
      $SIM_KIT_RUN --top ecd_part_tb --timescale 1ns/1ps "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" tb/models/kit_cells.sv \
        $(sources "$from" part) $(sources "$from" part bench) +test="$test" +period_ns=6.4 > "$log" 2>&1
      status=$?
      grep -q "^BENCH PASS" "$log" || [ "$status" -ne 0 ] || status=1
      ;;
    reset)
      probes=$from/tests/netlist/ecd_part_mutant_probes.sv
      [ -f "$probes" ] || probes=
      make -s sim-reset-registers SIM_BUILD="$out/$name" RESET_SOURCES="$(sources "$from" chip) $probes" > "$log" 2>&1
      status=$?
      ;;
    idle-chip)
      make -s sim-idle-chip SIM_BUILD="$out/$name" IDLE_CHIP_TESTS="${test:-idle}" IDLE_CHIP_SOURCES="$(sources "$from" chip)" \
        IDLE_CHIP_BENCH="$(sources "$from" chip bench)" > "$log" 2>&1
      status=$?
      ;;
    idle-part)
      make -s sim-idle-part SIM_BUILD="$out/$name" IDLE_PART_TESTS="${test:-registers}" \
        IDLE_PART_SOURCES="$(sources "$from" part)" IDLE_PART_BENCH="$(sources "$from" part bench)" > "$log" 2>&1
      status=$?
      ;;
    proofs)
      PROOF_OUT="${out#"$root"/}/$name" PROOF_SECONDS=${PROOF_SECONDS:-900} PROOF_TASKS="$test" \
        "$from/tests/proofs/run_proofs.sh" > "$log" 2>&1
      status=$?
      ;;
    *)
      echo "FAIL: no check named $kind"
      failed=$((failed + 1))
      return
      ;;
  esac
  local ended=pass
  [ "$status" -ne 0 ] && ended=fail
  if [ "$ended" = "$wanted" ] && grep -Eq "$pattern" "$log"; then
    grep -E "$pattern" "$log" | head -n 1 | cut -c 1-200
    echo "pass: $name ($ended, exit $status)"
    passed=$((passed + 1))
  else
    tail -n 20 "$log"
    echo "FAIL: $name (wanted $wanted with /$pattern/, got exit $status)"
    failed=$((failed + 1))
  fi
}

# Unchanged tree
copy_tree good
check bench_good pass "scenario choice passed" bench "$out/good" reference
check part_bench_good pass "^BENCH PASS" part-bench "$out/good" bist
check reset_good pass "^PASS: every partition boundary register" reset "$out/good"
check idle_chip_good pass "^PASS: every chip run" idle-chip "$out/good"
check idle_part_good pass "^PASS: every part run" idle-part "$out/good"
check proofs_good pass "^8 passed, 0 failed" proofs "$out/good"

# Unchanged tree at ten taps
copy_tree good10
set_taps good10 10
check part_bench_good10 pass "^\\[[0-9]+\\] P_ID 0xecd1000a, CANCEL_TAPS 10$" part-bench "$out/good10" canceller

# Canceller at ten taps: the rounding of the update step four bits short
# At ten taps the step's rounding needs 20 bits, and 12 bits wrap from a
# step shift of 7 on, so the coefficients drift where the model's stay put.
copy_tree round10
set_taps round10 10
replace "$out/round10/rtl/part/ecd_canceller.sv" "localparam int ROUND_BITS = 16 + STEP_EXTRA;" \
  "localparam int ROUND_BITS = 16 - STEP_EXTRA;"
check part_bench_round10 fail "^BENCH FAIL model mismatch: read of 0x0[4-9a-f][0-9a-f] " part-bench "$out/round10" canceller

# Partition 95: the temperature table's bus read grant held at 1
copy_tree p95
replace "$out/p95/rtl/part/ecd_part_cfg.sv" "assign temperature_read_grant = read_grant && sel_temperature;" \
  "assign temperature_read_grant = 1'b1;"
check idle_part_p95 fail "gated clock edges .* first (clock edge at ecd_part_tb\\.dut\\.u_cfg\\.|memory enable 1, .*u_temperature_table\\.)" \
  idle-part "$out/p95"

# Chip 0: chosen of the pair relation without its reset
# The relation's gate stays closed after reset while every port is disabled,
# so the register keeps its unknown value until a port is enabled.
copy_tree m0
replace "$out/m0/rtl/chip/ecd_period_relation.sv" "      chosen <= '0;
      chosen_found <= '0;" "      chosen_found <= '0;"
check reset_m0 fail "u_period_relation\\.u_reset_relation .* = 0{184}x{16}0{60}$" reset "$out/m0"

# Chip 7: the transform's clock gate held on
copy_tree m7
replace "$out/m7/rtl/chip/ecd_transform.sv" "assign enable_next = (res_valid != '0)" "assign enable_next = 1'b1 | (res_valid != '0)"
check idle_chip_m7 fail "gated clock edges .* first clock edge at ecd_chip_tb\\.dut\\.u_core\\.u_transform_gate\\." idle-chip "$out/m7"

# Chip 27: carrier_enable of partition 1 without its reset
copy_tree m27
own_instance m27 u_part1 ecd_part_cfg
replace "$out/m27/rtl/part/ecd_part_cfg_mutant.sv" "    if (!rst_n) begin
      carrier_enable <= 1'b0;
" "    if (!rst_n) begin
"
check reset_m27 fail "u_part1\\..*u_carrier_table\\..*\\(MEN,WEN,REN,BIST_EN,BIST_MEN,BIST_WEN,BIST_REN\\) = x" reset "$out/m27"

# Chip 30: temperature_timer of partition 2 held at its reset value
# The sign-off mutant holds the BIST start branch taken in the timer's own
# logic, so the timer neither counts nor is cleared by a posted write, and it
# stays at zero. The proof shows that a posted write waits at most 8 cycles
# on the unchanged RTL, so the timeout that the timer feeds never runs out
# there, and a timer at zero never runs it out either.
copy_tree m30
replace "$out/m30/rtl/part/ecd_part_cfg.sv" "      temperature_timer <= temperature_timer + 8'd1;" \
  "      temperature_timer <= temperature_timer;"
check proofs_m30 pass "^pass: temperature_held" proofs "$out/m30" temperature_held

# Chip 92: the BIST start left out of ecd_part_bist's active
# The partition's period_valid then falls one cycle late after a BIST start,
# which the partition testbench's BIST test sees at the partition's ports.
copy_tree m92
replace "$out/m92/rtl/part/ecd_part_bist.sv" "  assign active = start | (|busy);" "  assign active = |busy;"
check part_bench_m92 fail "^BENCH FAIL period_valid high 2 cycles after the BIST start" part-bench "$out/m92" bist

# Chip 105: ref_zero_r of partition 3 without its reset
# The reference proof shows that no decision reads it before a clock edge has
# loaded it, and the reset check sees it unknown at the partition's inputs.
copy_tree m105
own_part m105 u_part3
replace "$out/m105/rtl/part/ecd_part_mutant.sv" "      ref_zero_r <= 1'b0;
" ""
check reset_m105 fail "u_part3\\.u_reset_inputs .* = 0{32}x0{49}$" reset "$out/m105"

# Chip 94 and partition 28: override_pending of the canceller held at 0
copy_tree m94
replace "$out/m94/rtl/part/ecd_canceller.sv" "    end else if (coef_write && in_flight[coef_channel]) begin
      override_pending <= 1'b1;" "    end else if (coef_write && in_flight[coef_channel]) begin
      override_pending <= 1'b0;"
check proofs_m94 pass "^pass: canceller_held" proofs "$out/m94" canceller_held

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
