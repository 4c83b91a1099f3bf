#!/bin/sh
# ----------------------------------------------------------------------
# run.sh
# Adder unit test: prefix adder against the + operator
# ----------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${UNIT_BUILD:-$root/build/adder/unit}"
here="$root/tests/unit/adder"
cd "$root"

mkdir -p "$build"
failed=0
check() {
  name=$1
  log=$2
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $name $(grep -m1 '^FIGURE sums' "$log" | cut -d' ' -f3-) sums"
  else
    echo "FAIL $name"
    grep 'BENCH FAIL' "$log" | head -5
    failed=1
  fi
}

verilator --binary -j 2 -Wno-fatal -Wno-WIDTH --top-module tb_odm_adder \
  --Mdir "$build/obj" -o tb_odm_adder rtl/odm_adder.sv "$here/tb_odm_adder.sv" \
  > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; exit 1; }
"$build/obj/tb_odm_adder" > "$build/verilator_run.log" 2>&1 || true
check verilator "$build/verilator_run.log"

# Four-state run, so an unknown that reaches a sum fails the compare
iverilog -g2012 -o "$build/tb_odm_adder.vvp" -s tb_odm_adder \
  rtl/odm_adder.sv "$here/tb_odm_adder.sv" > "$build/iverilog.log" 2>&1 \
  || { tail -20 "$build/iverilog.log"; exit 1; }
vvp -n "$build/tb_odm_adder.vvp" > "$build/icarus_run.log" 2>&1 || true
check icarus "$build/icarus_run.log"

# The bench must reject a wrong sum, and an adder whose levels skip a
# distance (levels 2 and up joined at four times the distance)
"$build/obj/tb_odm_adder" +corrupt=40 > "$build/corrupt_sum.log" 2>&1 || true
sed 's/2 \*\* (level - 1)/2 ** (level + 1)/' rtl/odm_adder.sv > "$build/odm_adder_broken.sv"
if cmp -s rtl/odm_adder.sv "$build/odm_adder_broken.sv"; then
  echo "FAIL broken adder: the edit matched nothing"
  failed=1
fi
iverilog -g2012 -o "$build/broken.vvp" -s tb_odm_adder \
  "$build/odm_adder_broken.sv" "$here/tb_odm_adder.sv" > "$build/broken_iverilog.log" 2>&1 \
  || { tail -20 "$build/broken_iverilog.log"; exit 1; }
vvp -n "$build/broken.vvp" > "$build/broken_adder.log" 2>&1 || true
for case in corrupt_sum broken_adder; do
  if grep -q '^BENCH FAIL' "$build/$case.log"; then
    echo "PASS $case rejected"
  else
    echo "FAIL $case not detected"
    failed=1
  fi
done

exit $failed
