#!/bin/bash
# ----------------------------------------------------------------------
# check_scan.sh
# Scan shift simulation through every chain
# ----------------------------------------------------------------------

netlist=$1
work=$2
checks=$(cd "$(dirname "$0")" && pwd)

if [ ! -f "$netlist" ]; then
  echo "FAIL  scan_trace  no netlist at $netlist"
  exit 1
fi
mkdir -p "$work"

# Chain order and length from the netlist
python3 "$checks/scan_chains.py" "$netlist" \
  --lengths "$work/lengths.mem" --inversions "$work/inversions.mem" > "$work/chains.log" 2>&1
status=$?
grep '^fault' "$work/chains.log"
flops=$(awk '/^total/ {print $2}' "$work/chains.log")
lengths=$(awk '$1 ~ /^[0-9]+$/ {printf "%s ", $3}' "$work/chains.log")
if [ "$status" -ne 0 ] || [ -z "$flops" ]; then
  echo "FAIL  scan_trace  $(grep -c '^fault' "$work/chains.log") faults, first: $(grep -m1 '^fault' "$work/chains.log" | sed 's/^fault: //')"
  exit 1
fi
echo "PASS  scan_trace  $flops flops on 16 chains of ${lengths% }"

# Shift in test mode
start=$(date +%s)
"$checks/gate_sim.sh" "$work" "$checks/scan_shift_tb.sv" scan_shift_tb "$netlist" \
  +lengths="$work/lengths.mem" +inversions="$work/inversions.mem" || exit 1
seconds=$(( $(date +%s) - start ))
grep '^SCAN chain' "$work/sim.log"

cycles=$(awk '/^SCAN [0-9]+ cycles/ {print $2}' "$work/sim.log")
failures=$(awk '/^SCAN [0-9]+ cycles/ {print $4}' "$work/sim.log")
if grep -q '^SCAN RESULT PASS' "$work/sim.log"; then
  echo "PASS  scan_shift  every chain delivers the pattern after its traced length, $cycles cycles, $seconds s"
elif grep -q '^SCAN RESULT FAIL' "$work/sim.log"; then
  echo "FAIL  scan_shift  $failures chains lose or delay the pattern, $cycles cycles, $seconds s"
  exit 1
else
  echo "FAIL  scan_shift  no result in $work/sim.log"
  exit 1
fi
