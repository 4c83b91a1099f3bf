#!/bin/sh
# ----------------------------------------------------------------------
# run.sh
# Sequencer unit test with stand-ins for the other units
# ----------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/ing2/sequencer"
here="$root/tests/unit/sequencer"
cd "$root"

python3 "$here/gen_vectors.py"

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH \
  --top-module tb_odm_sequencer --Mdir "$build/obj" -o tb_odm_sequencer \
  rtl/odm_sequencer.sv "$here/tb_odm_sequencer.sv" \
  > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; exit 1; }

# normal, matrix held long, symbols stalled, ENABLE cleared, reset mid-block
failed=0
for run in "+verilator+seed+1" "+slow_ldl=1" "+stall_ldl=3000" "+pause_at=3000" "+reset_at=2500 +verilator+seed+5"; do
  log="$build/$(echo "$run" | tr -dc 'a-z0-9').log"
  # shellcheck disable=SC2086
  "$build/obj/tb_odm_sequencer" $run > "$log" 2>&1 || true
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $run $(grep '^blocks' "$log")"
  else
    echo "FAIL $run"
    grep 'BENCH FAIL' "$log" | head -3
    failed=1
  fi
done
exit $failed
