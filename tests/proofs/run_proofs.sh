#!/usr/bin/env bash
# Mutant proofs

set -u -o pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)
out=$root/${PROOF_OUT:-build/proofs}
limit=${PROOF_SECONDS:-900}
only=${PROOF_TASKS:-}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

proofs=$root/tests/proofs

for tool in yosys yosys-abc sby z3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done

# Run one task of a proof, which must end as given
prove() {
  local name=$1 file=$2 task=$3 wanted=$4
  local log=$out/$name.log
  if [ -n "$only" ] && [[ " $only " != *" ${name%_*} "* ]] && [[ " $only " != *" $name "* ]]; then
    return
  fi
  echo "=== $name ($file, task $task, must $wanted)"
  (cd "$proofs" && timeout "$limit" sby -f -d "$out/$name" "$file" "$task") > "$log" 2>&1
  local status=$?
  local ended=error
  if [ "$status" -eq 0 ] && grep -q "DONE (PASS" "$log"; then
    ended=pass
  elif [ "$status" -eq 2 ] && grep -q "DONE (FAIL" "$log" && grep -q "failed assertion" "$log"; then
    ended=fail
  fi
  if [ "$ended" = "$wanted" ]; then
    grep -E "summary: (engine|  failed assertion)" "$log" | head -n 2
    echo "pass: $name ($ended, exit $status)"
    passed=$((passed + 1))
  else
    tail -n 15 "$log"
    echo "FAIL: $name (wanted $wanted, got $ended, exit $status)"
    failed=$((failed + 1))
  fi
}

# Canceller write-back with override_pending held at 0, then at 1
prove canceller_held canceller.sby held pass
prove canceller_visible canceller.sby visible fail

# Decisions of the frame count after reset, then with a stale decision
prove reference_held reference.sby held pass
prove reference_visible reference.sby visible fail

# Wait of a temperature write, then with its grant held off
prove temperature_held temperature.sby held pass
prove temperature_visible temperature.sby visible fail

# Partition at its BIST start, then with the engines' clock closed to it
prove bist_start_held bist_start.sby held pass
prove bist_start_visible bist_start.sby visible fail

echo "$passed passed, $failed failed"
[ "$passed" -gt 0 ] || { echo "FAIL: no proof matched '$only'"; exit 1; }
[ "$failed" -eq 0 ]
