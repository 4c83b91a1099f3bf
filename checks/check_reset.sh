#!/bin/bash
# ----------------------------------------------------------------------
# check_reset.sh
# Four-state reset simulation of gate netlists
# ----------------------------------------------------------------------

work=$1
shift
checks=$(cd "$(dirname "$0")" && pwd)

for netlist in "$@"; do
  name=$(basename "$netlist" .v)
  if [ ! -f "$netlist" ]; then
    echo "FAIL  reset_$name  no netlist at $netlist"
    continue
  fi

  start=$(date +%s)
  if ! "$checks/gate_sim.sh" "$work/$name" "$checks/reset_x_tb.sv" reset_x_tb "$netlist"; then
    continue
  fi
  seconds=$(( $(date +%s) - start ))
  grep '^RESET ' "$work/$name/sim.log" | grep -v 'RESULT'

  unknown=$(grep -v 'RESULT' "$work/$name/sim.log" | grep -c '^RESET .* FAIL$')
  if grep -q '^RESET RESULT PASS' "$work/$name/sim.log"; then
    echo "PASS  reset_$name  every control output known after both resets, $seconds s"
  elif grep -q '^RESET RESULT FAIL' "$work/$name/sim.log"; then
    echo "FAIL  reset_$name  $unknown of 6 control outputs unknown after both resets, $seconds s"
  else
    echo "FAIL  reset_$name  no result in $work/$name/sim.log"
  fi
done
