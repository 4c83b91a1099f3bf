#!/bin/sh
# ----------------------------------------------------------------------
# run.sh
# Builds and runs the FFT unit testbench
# ----------------------------------------------------------------------
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${UNIT_BUILD:-$ROOT/build/fft}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$ROOT"
mkdir -p "$BUILD"

# Model checks, phase table and vectors
python3 tests/unit/fft/test_model.py
python3 model/fft.py --phase-rom | diff -q - rtl/odm_phase_rom.sv || { echo "FAIL: phase table differs from the model"; exit 1; }
python3 tests/unit/fft/gen_vectors.py "$BUILD/vectors" > "$BUILD/gen_vectors.log"
diff -r -q "$BUILD/vectors" tests/cases/unit_fft || { echo "FAIL: vectors are stale, rerun gen_vectors.py"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module odm_fft_tb -Mdir "$BUILD/obj" -o odm_fft_tb \
  rtl/odm_mul.sv rtl/odm_adder.sv rtl/odm_phase_rom.sv rtl/odm_tail_rotate.sv rtl/odm_fft_lane.sv rtl/odm_fft.sv \
  rtl/odm_tail_store.sv rtl/odm_clock_gate.sv tb/models/sg13g2_slgcp_1.v \
  rtl/odm_sram_sp256x32.sv rtl/odm_sram_dp256x32.sv \
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/unit/fft/odm_fft_tb.sv > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

"$BUILD/obj/odm_fft_tb" | tee "$BUILD/run.log"
if grep -q "BENCH FAIL" "$BUILD/run.log" || ! grep -q "^BENCH PASS$" "$BUILD/run.log"; then
  echo "FAIL: unit bench"
  exit 1
fi

# The bench must reject a wrong expected bank word and a wrong tail word
for vector in bank tail; do
  "$BUILD/obj/odm_fft_tb" +corrupt=$vector > "$BUILD/corrupt_$vector.log" || true
  if grep -q "^BENCH PASS$" "$BUILD/corrupt_$vector.log" || ! grep -q "BENCH FAIL" "$BUILD/corrupt_$vector.log"; then
    echo "FAIL: bench passed a corrupted $vector vector"
    exit 1
  fi
  grep -m1 "BENCH FAIL" "$BUILD/corrupt_$vector.log"
  echo "corrupted $vector vector rejected"
done
