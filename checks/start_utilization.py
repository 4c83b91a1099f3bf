#!/usr/bin/env python3
# ----------------------------------------------------------------------
# start_utilization.py
# Starting utilization of the synthesized netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--target", type=float, default=50.0)
parser.add_argument("--tolerance", type=float, default=5.0)
args = parser.parse_args()

# Cell sizes from the LEF files
sizes = {}
for lef in args.lef:
    master = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[master] = float(words[1]) * float(words[3].rstrip(";"))
            master = None
if not sizes:
    print("FAIL  start_utilization  no cell sizes read from the LEF files")
    sys.exit(1)

# Instances of each module of the netlist; ABC's buffers are removed at the
# floorplan. Kept modules (the prefix adders) are counted where they are
# instantiated.
module_start = re.compile(r"^\s*module\s+(\\?\S+?)\s*(\(|;|$)")
instance = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\($")
modules = {}
current = None
for line in Path(args.netlist).read_text().splitlines():
    start = module_start.match(line)
    if start:
        current = start.group(1)
        modules[current] = []
        continue
    if line.strip() == "endmodule":
        current = None
        continue
    match = instance.match(line)
    if current is None or not match or match.group(1) in ("module", "input", "output", "wire"):
        continue
    modules[current].append(match.group(1))

used = {master for masters in modules.values() for master in masters}
tops = [name for name in modules if name not in used]
if len(tops) != 1:
    print(f"FAIL  start_utilization  expected one top module, found {len(tops)}: {' '.join(tops)}")
    sys.exit(1)

cell_area = 0.0
macro_area = 0.0
cells = 0
unknown = set()
pending = [tops[0]]
while pending:
    for master in modules[pending.pop()]:
        if master in modules:
            pending.append(master)
        elif master not in sizes:
            unknown.add(master)
        elif master.startswith("RM_IHPSG13_"):
            macro_area += sizes[master]
        elif not master.startswith("sg13g2_buf_"):
            cell_area += sizes[master]
            cells += 1
if unknown:
    print(f"FAIL  start_utilization  cells without a size: {' '.join(sorted(unknown))}")
    sys.exit(1)
if cells == 0 or macro_area == 0.0:
    print("FAIL  start_utilization  no standard cells or no SRAMs found in the netlist")
    sys.exit(1)

x0, y0, x1, y1 = args.core
core_area = (x1 - x0) * (y1 - y0)
utilization = 100.0 * (cell_area + macro_area) / core_area
verdict = "PASS" if abs(utilization - args.target) <= args.tolerance else "FAIL"
print(f"{verdict}  start_utilization  {utilization:.1f}% of the core "
      f"({cells} cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2, core {core_area:.0f} um2), "
      f"target {args.target:.0f} +/- {args.tolerance:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
