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

# gen_vectors.py writes into the committed case folder, so its CASES is
# pointed at the build folder and the fresh set compared with the committed one.
mkdir -p "$build"
rm -rf "$build/vectors"
python3 - "$here/gen_vectors.py" "$build/vectors" > "$build/gen_vectors.log" <<'EOF'
import importlib.util
import sys

spec = importlib.util.spec_from_file_location("gen_vectors", sys.argv[1])
generator = importlib.util.module_from_spec(spec)
spec.loader.exec_module(generator)
generator.CASES = sys.argv[2]
generator.main()
EOF
diff -r -q "$build/vectors" tests/cases/unit_ingress || { echo "FAIL vectors are stale, rerun gen_vectors.py"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH \
  --top-module tb_odm_ingress --Mdir "$build/obj" -o tb_odm_ingress \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  rtl/odm_sram_sp256x32.sv rtl/odm_adder.sv rtl/odm_tail_rotate.sv rtl/odm_ingress.sv \
  rtl/odm_tail_store.sv rtl/odm_clock_gate.sv tb/models/sg13g2_slgcp_1.v "$here/tb_odm_ingress.sv" \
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

# A wrong expected buffer word or tail word must be reported
for vector in buffer tail; do
  log="$build/corrupt_$vector.log"
  "$build/obj/tb_odm_ingress" +case=tests/cases/unit_ingress/interleaved "+corrupt=$vector" > "$log" 2>&1 || true
  if grep -q '^BENCH PASS' "$log" || ! grep -q 'BENCH FAIL' "$log"; then
    echo "FAIL bench passed a corrupted $vector vector"
    failed=1
  else
    grep -m1 'BENCH FAIL' "$log"
    echo "corrupted $vector vector rejected"
  fi
done
exit $failed
