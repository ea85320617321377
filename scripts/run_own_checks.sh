#!/usr/bin/env bash
# Own checks of a release run

set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: run_own_checks.sh [--pending FILE] [--out DIR] [--jobs N] CHECK[=KEY,...]... -- COMMAND..."
  echo "Runs COMMAND CHECK for every check, then prints one verdict line each."
  exit 2
}

pending=signoff/pending
out=build/own_checks/release
jobs=1
checks=()
while [ $# -gt 0 ]; do
  case $1 in
    --pending) [ $# -ge 2 ] || usage; pending=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    --jobs) [ $# -ge 2 ] && [[ $2 =~ ^[1-9][0-9]*$ ]] || usage; jobs=$2; shift 2 ;;
    --) shift; break ;;
    -*) usage ;;
    *) checks+=("$1"); shift ;;
  esac
done
command=("$@")
[ ${#checks[@]} -gt 0 ] && [ ${#command[@]} -gt 0 ] || usage
rm -rf "$out"
mkdir -p "$out"

# Read the keys of the project's own pending rows, those without a colon
declare -A listed
if [ -f "$pending" ]; then
  while read -r key _; do
    [[ -z $key || $key == \#* || $key == *:* ]] && continue
    listed[$key]=1
  done < "$pending"
  echo "own: ${#listed[@]} own keys pending in $pending: ${!listed[*]}"
else
  echo "own: no $pending, so no miss is listed"
fi

# Run every check, whatever the ones before it gave
# With several jobs the checks start in the order given, and each writes to
# its log alone; the lines of each log follow once it ends.
declare -A status seconds started pids
names=()
finish() {
  local name=$1 code=$2
  status[$name]=$code
  seconds[$name]=$((SECONDS - started[$name]))
  if [ "$jobs" -gt 1 ]; then
    sed "s/^/$name: /" "$out/$name.log"
  fi
  echo "own: === $name ended with exit $code after ${seconds[$name]} s"
}
for check in "${checks[@]}"; do
  name=${check%%=*}
  names+=("$name")
  log=$out/$name.log
  echo "own: === $name, log in $log"
  started[$name]=$SECONDS
  if [ "$jobs" -eq 1 ]; then
    "${command[@]}" "$name" 2>&1 | tee "$log"
    finish "$name" "${PIPESTATUS[0]}"
    continue
  fi
  "${command[@]}" "$name" > "$log" 2>&1 &
  pids[$name]=$!
  while [ "${#pids[@]}" -ge "$jobs" ]; do
    wait -n
    for running in "${!pids[@]}"; do
      if ! kill -0 "${pids[$running]}" 2> /dev/null; then
        wait "${pids[$running]}"
        finish "$running" $?
        unset "pids[$running]"
      fi
    done
  done
done
for running in "${!pids[@]}"; do
  wait "${pids[$running]}"
  finish "$running" $?
done

# Show the lines that each missed check failed on
for name in "${names[@]}"; do
  [ "${status[$name]}" -eq 0 ] && continue
  echo "own: $name missed on:"
  grep -E '^(FAIL|OVER|ERROR|Error|\[ERROR)|\*\*\* ' "$out/$name.log" | head -n 6 | cut -c 1-200 | sed 's/^/own:   /'
done

# Judge each check, a miss passing only under a pending key of its own
missed=0
echo "own: verdicts"
for check in "${checks[@]}"; do
  name=${check%%=*}
  keys=()
  [[ $check == *=* ]] && IFS=, read -r -a keys <<< "${check#*=}"
  found=()
  for key in "${keys[@]}"; do
    [ -n "${listed[$key]:-}" ] && found+=("$key")
  done
  if [ "${status[$name]}" -eq 0 ]; then
    verdict=PASS
    [ ${#found[@]} -gt 0 ] && verdict="PASS, while $pending still lists ${found[*]}"
  elif [ ${#found[@]} -gt 0 ]; then
    verdict="FAIL listed in $pending under key ${found[*]}"
  else
    verdict=FAIL
    missed=$((missed + 1))
  fi
  printf 'own: %-24s %s (%d s)\n' "$name" "$verdict" "${seconds[$name]}" | tee -a "$out/verdicts.txt"
done

if [ "$missed" -gt 0 ]; then
  echo "own: FAIL: $missed of ${#checks[@]} checks missed without a pending row"
  exit 1
fi
echo "own: PASS: every check passed or is listed in $pending"
