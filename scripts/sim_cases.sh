#!/usr/bin/env bash
# Netlist and reset simulations on bad inputs

set -u -o pipefail
source "$(dirname "$0")/sim_common.sh"

out=$SIM_BUILD/cases
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Run a check that must fail with a line that names the fault
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  echo "=== $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$out/$name.log"; then
    grep -E "$pattern" "$out/$name.log" | head -n 2
    tail -n 1 "$out/$name.log"
    echo "pass: $name (failed as it must, exit $status)"
    passed=$((passed + 1))
  else
    tail -n 20 "$out/$name.log"
    echo "FAIL: $name (wanted a failure with /$pattern/, got exit $status)"
    failed=$((failed + 1))
  fi
}

# Rewrite one pin of one instance in a copy of a netlist
rewire() {
  python3 - "$@" <<'PYTHON'
import re, sys
source, target, instance, pin, value = sys.argv[1:]
text = open(source).read()
start = text.index(f" {instance} (") if f" {instance} (" in text else text.index(f" {instance}  (")
end = text.index(";", start)
cell = text[start:end]
cell, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({value})", cell)
if count != 1:
    sys.exit(f"rewire: no pin {pin} on {instance}")
open(target, "w").write(text[:start] + cell + text[end:])
print(f"rewire: {instance}/{pin} tied to {value} in {target}")
PYTHON
}

# Name the Nth flop of a chain in a traced listing, escaped as the netlist writes it
chain_flop() {
  local listing=$1 chain=$2 position=$3
  awk -v chain="chain $chain" -v position="$position" \
    '$0 == chain {inside = 1; count = 0; next} /^chain/ {inside = 0} inside && ++count == position {print $1}' "$listing"
}

for level in "$@"; do
  case $level in
    part)
      # Trace the good netlist to find the flops to break
      require_file "$PART_NETLIST"
      cp "$PART_NETLIST" "$out/part_good.v"
      python3 scripts/scan_trace.py "$out/part_good.v" --top ecd_part \
        --chain 'scan_in[0]:scan_out[0]' --chain 'scan_in[1]:scan_out[1]' --list "$out/part_chains.txt" > /dev/null

      # Cut chain 0 at its 800th flop
      flop=$(chain_flop "$out/part_chains.txt" 0 800)
      rewire "$out/part_good.v" "$out/part_cut.v" "\\$flop" SCD "1'b0"
      expect_fail part_scan_cut "^trace: chain 0 .*chain cut" \
        env PART_NETLIST="$out/part_cut.v" SIM_BUILD="$out" bash scripts/scan_shift_sim.sh part

      # Hold the 800th flop of chain 1 in reset, which only the simulation sees
      flop=$(chain_flop "$out/part_chains.txt" 1 800)
      rewire "$out/part_good.v" "$out/part_reset.v" "\\$flop" RESET_B "1'b0"
      expect_fail part_scan_held "shift: chain 1: output defined after [0-9]+ shifts, before the chain length" \
        env PART_NETLIST="$out/part_reset.v" SIM_BUILD="$out" bash scripts/scan_shift_sim.sh part

      # Corrupt the segment SRAM where the check expects good SRAMs
      expect_fail part_bist_corrupt "bist_fail 010, expected 000" \
        env SIM_BUILD="$out" bash scripts/bist_netlist_sim.sh part 1

      # Drop the reset of the partition's read data register
      sed "/cfg_rdata <= '0;/d" rtl/part/ecd_part.sv > "$out/ecd_part_no_reset.sv"
      expect_fail part_xcheck_reset "xcheck: cycle 1, ecd_part_xcheck_tb.u_cfg_rdata" \
        env SIM_BUILD="$out" bash scripts/xcheck_sim.sh part "rtl/part/ecd_part.sv=$out/ecd_part_no_reset.sv"
      ;;
    chip)
      # Trace the good netlists and cut chain 5 in its top segment
      require_file "$PART_NETLIST" "$CHIP_NETLIST"
      cp "$CHIP_NETLIST" "$out/chip_good.v"
      trace=()
      for chain in 0 1 2 3 4 5 6 7; do
        trace+=(--chain "adc$((chain / 2))_data[$((chain % 2))]:out_data[$chain]:$((chain / 2))")
      done
      python3 scripts/scan_trace.py "$out/chip_good.v" "$PART_NETLIST" --top ecd_chip --block ecd_part \
        "${trace[@]}" --list "$out/chip_chains.txt" > /dev/null
      flop=$(chain_flop "$out/chip_chains.txt" 5 100)
      rewire "$out/chip_good.v" "$out/chip_cut.v" "\\$flop" SCD "1'b0"
      expect_fail chip_scan_cut "^trace: chain 5 .*chain cut" \
        env CHIP_NETLIST="$out/chip_cut.v" SIM_BUILD="$out" bash scripts/scan_shift_sim.sh chip

      # Tie the enable of the gate in front of partition 0's scan_in[0] high
      read -r gate pin < <(python3 - "$out/chip_good.v" "$PART_NETLIST" <<'PYTHON'
import sys
sys.path.insert(0, "scripts")
import scan_trace
modules = scan_trace.read_netlists(sys.argv[1:])
graph = scan_trace.Graph(modules["ecd_chip"], modules)
(kind, gate, _), _ = graph.source(graph.pin_net("u_core.u_part0", "scan_in[0]"))
for pin in ("A", "B"):
    if graph.source(graph.pin_net(gate, pin)) == (("port", "scan_en", None), 0):
        print(("\\" + gate) if "." in gate else gate, pin)
PYTHON
)
      rewire "$out/chip_good.v" "$out/chip_gate.v" "$gate" "$pin" "1'b1"
      expect_fail chip_scan_gate "^trace: chain 0 .*not enabled by scan_en" \
        env CHIP_NETLIST="$out/chip_gate.v" SIM_BUILD="$out" bash scripts/scan_shift_sim.sh chip

      # Hold the first lockup latch of the top in reset
      latch=$(grep -m 1 -oE "sg13g2_dllrq_1 +[^ ]+" "$out/chip_good.v" | awk '{ print $2 }')
      if [ -z "$latch" ]; then
        echo "FAIL: no lockup latch in $CHIP_NETLIST"
        failed=$((failed + 1))
      else
        rewire "$out/chip_good.v" "$out/chip_latch.v" "$latch" RESET_B "1'b0"
        expect_fail chip_scan_latch "^trace: chain [0-7] .*lockup latch .* is not held out of reset" \
          env CHIP_NETLIST="$out/chip_latch.v" SIM_BUILD="$out" bash scripts/scan_shift_sim.sh chip
      fi

      # Corrupt the carrier SRAM of partition 3 where the check expects good SRAMs
      expect_fail chip_bist_corrupt "BIST_RESULT 0x00000200, error" \
        env SIM_BUILD="$out" bash scripts/bist_netlist_sim.sh chip 9

      # Drop the reset of the output bus clock
      sed "/out_clk <= 1'b0;/d" rtl/chip/ecd_framer.sv > "$out/ecd_framer_no_reset.sv"
      expect_fail chip_xcheck_reset "xcheck: cycle 1, ecd_chip_xcheck_tb.u_out_clk" \
        env SIM_BUILD="$out" bash scripts/xcheck_sim.sh chip "rtl/chip/ecd_framer.sv=$out/ecd_framer_no_reset.sv"
      ;;
    *)
      echo "usage: sim_cases.sh part|chip ..."
      exit 2
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ] || finish FAIL "checks on bad inputs"
finish PASS "every check failed on its bad input"
