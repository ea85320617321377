#!/usr/bin/env bash
# Surviving mutants of the changed RTL against their checks

set -u -o pipefail
cd "$(dirname "$0")/../.."

tree=${ECO_SRC:-build/eco/src}
out=${SIM_BUILD:-build/sim}/eco_mutants
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

[ -f "$tree/designs/ecd_chip.json" ] || { echo "FAIL: no changed tree in $tree, run make eco-src"; exit 1; }
[ -f "$tree/tests/netlist/ecd_relation_probe.sv" ] || { echo "FAIL: $tree has no relation probe"; exit 1; }
[ -n "${SIM_KIT_RUN:-}" ] || { echo "FAIL: SIM_KIT_RUN is not set, so nothing was simulated"; exit 1; }

# List a tree's sources of one level, or its bench
sources() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1] + '/designs/ecd_' + sys.argv[2] + '.json')); \
    files = design['bench']['files'] if sys.argv[3] == 'bench' else design['files']; \
    print(' '.join(sys.argv[1] + '/' + path for path in files))" "$1" "$2" "${3:-rtl}"
}

# Copy the changed tree for one mutant
copy_tree() {
  local name=$1
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  cp -a "$tree"/. "$out/$name"/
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
  echo "$name: $instance takes its own ${unit}_mutant"
}

# Run one check on a tree, which must end as given with the pattern in its log
check() {
  local name=$1 wanted=$2 pattern=$3 kind=$4 from=$5
  local log=$out/$name.log
  local status
  echo "=== $name ($kind on $from, must $wanted)"
  case $kind in
    bench)
      $SIM_KIT_RUN --top ecd_chip_tb --timescale 1ns/1ps "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        tb/models/ecd_sram_models.sv tb/models/io_pads.sv tb/models/kit_cells.sv \
        $(sources "$from" chip) $(sources "$from" chip bench) +test=reference +period_ns=6.4 > "$log" 2>&1
      status=$?
      grep -q "^BENCH PASS" "$log" || [ "$status" -ne 0 ] || status=1
      ;;
    reset)
      make -s sim-reset-registers SIM_BUILD="$out/$name" \
        RESET_SOURCES="$(sources "$from" chip) $from/tests/netlist/ecd_relation_probe.sv" > "$log" 2>&1
      status=$?
      ;;
    idle-chip)
      make -s sim-idle-chip SIM_BUILD="$out/$name" IDLE_CHIP_TESTS=idle IDLE_CHIP_SOURCES="$(sources "$from" chip)" \
        IDLE_CHIP_BENCH="$(sources "$from" chip bench)" > "$log" 2>&1
      status=$?
      ;;
    idle-part)
      make -s sim-idle-part SIM_BUILD="$out/$name" IDLE_PART_TESTS=registers IDLE_PART_SOURCES="$(sources "$from" part)" \
        IDLE_PART_BENCH="$(sources "$from" part bench)" > "$log" 2>&1
      status=$?
      ;;
    proofs)
      PROOF_ROOT=$from PROOF_OUT="$out/$name" PROOF_SECONDS=${PROOF_SECONDS:-900} PROOF_TASKS="canceller temperature bist_start" \
        tests/proofs/run_proofs.sh > "$log" 2>&1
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

# Changed RTL
check bench_good pass "scenario choice passed" bench "$tree"
check reset_good pass "^PASS: every partition boundary register" reset "$tree"
check idle_chip_good pass "^PASS: every chip run" idle-chip "$tree"
check idle_part_good pass "^PASS: every part run" idle-part "$tree"

# Partitions 30, 92 and 94 of the chip and 28 of the partition change no output
check proofs_changed pass "^6 passed, 0 failed" proofs "$tree"

# 90: partition 2 never takes partition 3 as its reference
copy_tree m90
replace "$out/m90/rtl/chip/ecd_period_relation.sv" "select[p][r] = period_eligible[r] && (r != p) && !taken;" \
  "select[p][r] = period_eligible[r] && (r != p) && ((p == 2 && r == 3) ? 1'b0 : !taken);"
check bench_m90 fail "^BENCH FAIL choice: " bench "$out/m90"

# 31: the near flag of partitions 2 and 3 without its reset
copy_tree m31
replace "$out/m31/rtl/chip/ecd_period_relation.sv" "      near <= '0;" \
  "      near[3] <= '0;
      near[2][2:0] <= '0;
      near[1:0] <= '0;"
check reset_m31 fail "u_period_relation\\.u_reset_relation .* = 0{12}x0{183}$" reset "$out/m31"

# 27: the carrier table enable of partition 1 without its reset
copy_tree m27
own_instance m27 u_part1 ecd_part_cfg
replace "$out/m27/rtl/part/ecd_part_cfg_mutant.sv" "    if (!rst_n) begin
      carrier_enable <= 1'b0;
" "    if (!rst_n) begin
"
check reset_m27 fail "u_part1\\..*u_carrier_table\\..*\\(MEN,WEN,REN,BIST_EN,BIST_MEN,BIST_WEN,BIST_REN\\) = x" reset "$out/m27"

# 7: the transform's clock gate held on
copy_tree m7
replace "$out/m7/rtl/chip/ecd_transform.sv" "assign enable_next = (res_valid != '0)" "assign enable_next = 1'b1 | (res_valid != '0)"
check idle_chip_m7 fail "gated clock edges .* first clock edge at ecd_chip_tb\\.dut\\.u_core\\.u_transform_gate\\." idle-chip "$out/m7"

# Partition 95: the temperature table's bus read grant held on
copy_tree p95
replace "$out/p95/rtl/part/ecd_part_cfg.sv" "assign temperature_read_grant = read_grant && sel_temperature;" \
  "assign temperature_read_grant = 1'b1;"
check idle_part_p95 fail "gated clock edges .* first (clock edge at ecd_part_tb\\.dut\\.u_cfg\\.|memory enable 1, .*u_temperature_table\\.)" \
  idle-part "$out/p95"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
