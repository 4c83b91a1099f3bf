#!/bin/sh
# ----------------------------------------------------------------------
# run.sh
# LDL unit test: vectors, RTL against model
# ----------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${LDL_BUILD:-$root/build/ldl}/unit"
here="$root/tests/unit/ldl"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cd "$root"

python3 "$here/study.py"
python3 "$here/gen_vectors.py"

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH \
  --top-module tb_odm_ldl --Mdir "$build/obj" -o tb_odm_ldl \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  rtl/odm_sram_sp256x64.sv rtl/odm_mul.sv rtl/odm_adder.sv rtl/odm_ldl.sv \
  "$here/tb_odm_ldl.sv" > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; exit 1; }

failed=0
run() {
  name=$1
  shift
  "$build/obj/tb_odm_ldl" "$@" > "$build/$name.log" 2>&1 || true
  if grep -q '^BENCH PASS' "$build/$name.log" && ! grep -q 'BENCH FAIL' "$build/$name.log"; then
    echo "PASS $name $(grep -m1 '^FIGURE cycles' "$build/$name.log")"
  else
    echo "FAIL $name"
    grep 'BENCH FAIL' "$build/$name.log" | head -5
    failed=1
  fi
}

for case in tests/cases/unit_ldl/*/; do
  name=$(basename "$case")
  run "$name" "+case=${case%/}"
  run "${name}_stall" "+case=${case%/}" +stall=40 +seed=3 +blocks=2
done
run flat_heavy_stall +case=tests/cases/unit_ldl/flat +stall=90 +seed=5

# Four-state run, so an unknown that reaches a symbol fails the compare
iverilog -g2012 -o "$build/tb_odm_ldl.vvp" -s tb_odm_ldl \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  rtl/odm_sram_sp256x64.sv rtl/odm_mul.sv rtl/odm_adder.sv rtl/odm_ldl.sv "$here/tb_odm_ldl.sv" \
  > "$build/iverilog.log" 2>&1 || { tail -20 "$build/iverilog.log"; exit 1; }
vvp -n "$build/tb_odm_ldl.vvp" +case=tests/cases/unit_ldl/wrap40k +stall=40 +seed=9 \
  > "$build/icarus_wrap40k.log" 2>&1 || true
if grep -q '^BENCH PASS' "$build/icarus_wrap40k.log" && ! grep -q 'BENCH FAIL' "$build/icarus_wrap40k.log"; then
  echo "PASS icarus_wrap40k"
else
  echo "FAIL icarus_wrap40k"
  failed=1
fi

# The bench must reject a wrong expected symbol
"$build/obj/tb_odm_ldl" +case=tests/cases/unit_ldl/flat +corrupt=1 > "$build/corrupt.log" 2>&1 || true
if grep -q '^BENCH FAIL' "$build/corrupt.log"; then
  echo "PASS corrupt expected value rejected"
else
  echo "FAIL corrupt expected value not detected"
  failed=1
fi

exit $failed
