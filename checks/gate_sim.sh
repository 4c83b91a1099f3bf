#!/bin/bash
# ----------------------------------------------------------------------
# gate_sim.sh
# Icarus run of a gate netlist with kit models
# ----------------------------------------------------------------------

work=$1
bench=$2
top=$3
netlist=$4
shift 4

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# Flop and latch outputs get 0.1 ns, in a copy of the kit models. With
# zero delay a flop behind a clock buffer or gate sees its clock a delta
# cycle late and captures the new value of the flop before it.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_qdelay.v"
if ! grep -q 'buf #0.1 (Q, ' "$work/sg13g2_stdcell_qdelay.v"; then
  echo "FAIL  gate_sim  no flop output found to delay in $cells/sg13g2_stdcell.v"
  exit 1
fi

# Compile
rm -f "$work/sim.vvp"
timeout 900 iverilog -g2012 -DFUNCTIONAL -o "$work/sim.vvp" -s "$top" \
  "$bench" "$netlist" "$work/sg13g2_stdcell_qdelay.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -s "$work/sim.vvp" ]; then
  echo "FAIL  gate_sim  iverilog ended with status $status, see $work/compile.log"
  exit 1
fi

# Run
timeout 1200 vvp -n "$work/sim.vvp" "$@" > "$work/sim.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  echo "FAIL  gate_sim  vvp ended with status $status, see $work/sim.log"
  exit 1
fi
