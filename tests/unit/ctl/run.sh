#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh
# Builds and runs the control unit benches
# ----------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/ctl}
rtl=$root/rtl
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$root/tests/unit/ctl
mkdir -p "$build"

failed=0

run_bench() {
  local top=$1
  shift
  local log=$build/$top.log
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
      --top-module "$top" -Mdir "$build/obj_$top" "$@" > "$build/$top.build.log" 2>&1; then
    echo "FAIL $top (build, see $build/$top.build.log)"
    failed=1
    return
  fi
  "$build/obj_$top/V$top" > "$log" 2>&1
  grep '^FIGURE' "$log"
  if [ "$(grep -v '^-' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $top"
  else
    echo "FAIL $top (see $log)"
    failed=1
  fi
}

run_bench ahb_csr_tb "$bench/ahb_csr_tb.sv" \
  "$rtl/odm_ahb_bridge.sv" "$rtl/odm_csr.sv" "$rtl/odm_sync.sv" "$rtl/odm_reset_sync.sv"

run_bench egress_link_tb "$bench/egress_link_tb.sv" "$rtl/odm_egress.sv" "$rtl/odm_link.sv"

run_bench clock_gate_tb "$bench/clock_gate_tb.sv" "$rtl/odm_clock_gate.sv" "$root/tb/models/sg13g2_slgcp_1.v"

run_bench sram_tb "$bench/sram_tb.sv" \
  "$rtl/odm_sram_sp256x32.sv" "$rtl/odm_sram_sp256x64.sv" "$rtl/odm_sram_dp256x32.sv" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

exit $failed
