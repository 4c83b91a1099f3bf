#!/bin/sh
# ----------------------------------------------------------------------
# run.sh
# Estimator unit test: study, vectors, RTL against model
# ----------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${UNIT_BUILD:-$root/build/est/unit}"
here="$root/tests/unit/estimator"
cd "$root"

python3 "$here/study.py"
python3 "$here/gen_vectors.py"

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH \
  --top-module tb_odm_estimator --Mdir "$build/obj" -o tb_odm_estimator \
  rtl/odm_mul.sv rtl/odm_adder.sv rtl/odm_estimator_divider.sv rtl/odm_estimator.sv \
  "$here/tb_odm_estimator.sv" > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; exit 1; }

failed=0
for case in tests/cases/unit_estimator/*/; do
  name=$(basename "$case")
  "$build/obj/tb_odm_estimator" "+case=${case%/}" > "$build/$name.log" 2>&1 || true
  cycles=$(grep -m1 '^FIGURE cycles' "$build/$name.log" | cut -d' ' -f3)
  if grep -q '^BENCH PASS' "$build/$name.log" && ! grep -q 'BENCH FAIL' "$build/$name.log"; then
    echo "PASS $name cycles $cycles"
  else
    echo "FAIL $name"
    grep 'BENCH FAIL' "$build/$name.log" | head -5
    failed=1
  fi
done
exit $failed
