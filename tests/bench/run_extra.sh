#!/bin/bash
# ----------------------------------------------------------------------
# run_extra.sh
# Verilator runs of one extra bench
# ----------------------------------------------------------------------

usage="usage: run_extra.sh CONFIG DESIGN TOP WORK [NETLIST]"
if [ $# -ne 4 ] && [ $# -ne 5 ]; then
  echo "FAIL  extra_bench  $usage"
  exit 1
fi
config=$1
design=$2
top=$3
work=$4
netlist=${5:-}

mkdir -p "$work" || { echo "FAIL  $top  cannot create $work"; exit 1; }
rm -f "$work"/run.*.log "$work/files.txt" "$work/bench_files.txt" "$work/runs.txt" "$work/period.txt" "$work/cells.v"

# Bench files and runs from the configuration, RTL and period from the design
python3 - "$config" "$design" "$top" "$work" <<'EOF' || { echo "FAIL  $top  no usable extra bench $top in $config or design $design"; exit 1; }
import json, sys, tomllib
config, design, top, work = sys.argv[1:]
with open(config, "rb") as handle:
    benches = [entry for entry in tomllib.load(handle).get("extra_bench", []) if entry.get("top") == top]
with open(design) as handle:
    description = json.load(handle)
if len(benches) != 1:
    sys.exit("%s: %d extra benches with top %s" % (config, len(benches), top))
bench = benches[0]
if not bench.get("files") or not bench.get("plusargs"):
    sys.exit("%s: extra bench %s lists no files or no plusargs" % (config, top))
with open(work + "/files.txt", "w") as handle:
    handle.write("\n".join(description["files"] + bench["files"]) + "\n")
with open(work + "/bench_files.txt", "w") as handle:
    handle.write("\n".join(bench["files"]) + "\n")
with open(work + "/runs.txt", "w") as handle:
    handle.write("\n".join(bench["plusargs"]) + "\n")
with open(work + "/period.txt", "w") as handle:
    handle.write("%s\n" % description["clocks"][0]["period_ns"])
EOF

while read -r file; do
  [ -f "$file" ] || { echo "FAIL  $top  missing source $file"; exit 1; }
done < "$work/files.txt"
period_ns=$(cat "$work/period.txt")
models=$(dirname "$(head -1 "$work/files.txt")")/../tb/models/sg13g2_slgcp_1.v

# Gate netlist in place of the RTL
# The cells are modelled from the slow Liberty by Yosys, without delays.
# The clock gate has no function there and keeps its own model.
if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || { echo "FAIL  $top  missing netlist $netlist"; exit 1; }
  liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $liberty; delete sg13g2_slgcp_1; write_verilog -noattr $work/cells.v" \
    || { echo "FAIL  $top  no cell models from $liberty, see $work/cells.log"; exit 1; }
  { echo "$work/cells.v"; echo "$netlist"; cat "$work/bench_files.txt"; } > "$work/files.txt"
fi

# Build
# The SRAM models come from the PDK, the clock-gate cell model from the
# tb folder beside the first RTL file.
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
command -v verilator >/dev/null || { echo "FAIL  $top  verilator is not installed"; exit 1; }
timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 3 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module "$top" --Mdir "$work/obj" -o "$top" \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$models" $(cat "$work/files.txt") > "$work/build.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -x "$work/obj/$top" ]; then
  echo "FAIL  $top  verilator ended with status $status, see $work/build.log"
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
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 300 "$work/obj/$top" $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  seconds=$((tenths / 10)).$((tenths % 10))
  last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    echo "PASS  $top  $plusargs ($seconds s)"
  else
    echo "FAIL  $top  $plusargs (status $status, $seconds s), see $log"
    grep -m 3 -e MISMATCH -e 'BENCH FAIL' "$log"
    failed=1
  fi
done < "$work/runs.txt"

if [ "$number" -eq 0 ]; then
  echo "FAIL  $top  no run listed"
  exit 1
fi
exit $failed
