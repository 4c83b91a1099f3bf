#!/bin/sh
# ----------------------------------------------------------------------
# run.sh
# Divider unit test: vectors, RTL against model
# ----------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${UNIT_BUILD:-$root/build/divider/unit}"
rtl="${DIVIDER_RTL:-$root/rtl/odm_estimator_divider.sv}"
here="$root/tests/unit/divider"
cd "$root"

python3 "$here/gen_vectors.py"

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH \
  --top-module tb_odm_estimator_divider --Mdir "$build/obj" -o tb_odm_estimator_divider \
  "$rtl" "$here/tb_odm_estimator_divider.sv" > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; exit 1; }

failed=0
check() {
  name=$1
  log=$2
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $name $(grep -m1 '^FIGURE vectors' "$log" | cut -d' ' -f3-)"
  else
    echo "FAIL $name"
    grep 'BENCH FAIL' "$log" | head -5
    failed=1
  fi
}

"$build/obj/tb_odm_estimator_divider" > "$build/verilator_run.log" 2>&1 || true
check verilator "$build/verilator_run.log"

# Four-state run, so an unknown that reaches a quotient fails the compare
iverilog -g2012 -o "$build/tb_odm_estimator_divider.vvp" -s tb_odm_estimator_divider \
  "$rtl" "$here/tb_odm_estimator_divider.sv" > "$build/iverilog.log" 2>&1 \
  || { tail -20 "$build/iverilog.log"; exit 1; }
vvp -n "$build/tb_odm_estimator_divider.vvp" > "$build/icarus_run.log" 2>&1 || true
check icarus "$build/icarus_run.log"

# The bench must reject a wrong expected quotient
"$build/obj/tb_odm_estimator_divider" +corrupt=3 > "$build/corrupt.log" 2>&1 || true
if grep -q '^BENCH FAIL' "$build/corrupt.log"; then
  echo "PASS corrupt expected value rejected"
else
  echo "FAIL corrupt expected value not detected"
  failed=1
fi

exit $failed
