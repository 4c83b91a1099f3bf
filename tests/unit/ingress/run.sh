#!/bin/sh
# ----------------------------------------------------------------------
# run.sh
# Ingress unit test: vectors, RTL against model
# ----------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${UNIT_BUILD:-$root/build/ing2/unit}"
here="$root/tests/unit/ingress"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cd "$root"

python3 "$here/gen_vectors.py"

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH \
  --top-module tb_odm_ingress --Mdir "$build/obj" -o tb_odm_ingress \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  rtl/odm_sram_sp256x32.sv rtl/odm_adder.sv rtl/odm_ingress.sv "$here/tb_odm_ingress.sv" \
  > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; exit 1; }

# full rate, random tvalid gaps, ENABLE cleared inside blocks
failed=0
for case in tests/cases/unit_ingress/*/; do
  name=$(basename "$case")
  for run in "+gaps=0" "+gaps=35 +verilator+seed+3" "+gaps=10 +toggle=1 +verilator+seed+7"; do
    log="$build/$name.$(echo "$run" | tr -dc 'a-z0-9').log"
    # shellcheck disable=SC2086
    "$build/obj/tb_odm_ingress" "+case=${case%/}" $run > "$log" 2>&1 || true
    cycles=$(grep -m1 '^FIGURE ingress_cycles' "$log" | cut -d' ' -f3)
    if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      echo "PASS $name $run first block $cycles cycles"
    else
      echo "FAIL $name $run"
      grep 'BENCH FAIL' "$log" | head -3
      failed=1
    fi
  done
done
exit $failed
