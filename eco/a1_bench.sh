#!/bin/bash
# ----------------------------------------------------------------------
# a1_bench.sh
# Verilator runs of the pivot-guard bench
# ----------------------------------------------------------------------

config=$1
design=$2
work=$3
period_ns=7.142
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$work"
rm -f "$work"/run.*.log

# Bench files and runs from the extra bench of the configuration
python3 - "$config" "$design" "$work" <<'EOF' || { echo "FAIL  a1_bench  cannot read $config or $design"; exit 1; }
import json, sys, tomllib
config, design, work = sys.argv[1:]
with open(config, "rb") as handle:
    benches = [entry for entry in tomllib.load(handle).get("extra_bench", []) if entry["top"] == "odm_a1_tb"]
with open(design) as handle:
    rtl = json.load(handle)["files"]
if len(benches) != 1:
    sys.exit("no extra bench odm_a1_tb")
with open(work + "/files.txt", "w") as handle:
    handle.write("\n".join(rtl + benches[0]["files"]) + "\n")
with open(work + "/runs.txt", "w") as handle:
    handle.write("\n".join(benches[0]["plusargs"]) + "\n")
EOF

# Build
models=$(dirname "$(head -1 "$work/files.txt")")/../tb/models/sg13g2_slgcp_1.v
timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 3 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module odm_a1_tb --Mdir "$work/obj" -o odm_a1_tb \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$models" $(cat "$work/files.txt") > "$work/build.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -x "$work/obj/odm_a1_tb" ]; then
  echo "FAIL  a1_bench  verilator ended with status $status, see $work/build.log"
  exit 1
fi

# Runs
# A run passes when its last line before the finish is BENCH PASS and no
# line says BENCH FAIL or reports an error.
failed=0
number=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  number=$((number + 1))
  log=$work/run.$number.log
  start=$(date +%s)
  # shellcheck disable=SC2086
  timeout 300 "$work/obj/odm_a1_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    echo "PASS  a1_bench  $plusargs ($seconds s)"
  else
    echo "FAIL  a1_bench  $plusargs (status $status, $seconds s), see $log"
    grep -m 3 -e MISMATCH -e 'BENCH FAIL' "$log"
    failed=1
  fi
done < "$work/runs.txt"

if [ "$number" -eq 0 ]; then
  echo "FAIL  a1_bench  no run listed"
  exit 1
fi
exit $failed
