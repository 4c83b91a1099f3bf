#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_groups.py
# Workload power by group and unit
# ----------------------------------------------------------------------

import argparse
import csv
import re
import sys

UNITS = ["u_fft", "u_estimator", "u_ldl", "u_link", "u_ingress", "u_egress", "u_sequencer", "u_csr",
         "u_ahb_bridge"]


def group_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fillers"
    if name.startswith("spare_clock_"):
        return "spare clock gates and leaf buffers"
    if name.startswith("spare_"):
        return "spare flops" if re.search(r"sdfr|dfr", cell) else "spare gates and ties"
    if "lgcp" in cell:
        return "clock gates"
    if re.match(r"sg13g2_(buf|inv)_", cell) and re.match(r"(clkbuf|delaybuf|clkload|clkinv)", name):
        return "clock tree"
    if re.search(r"sdfr|dfr|dll", cell):
        return "flip-flops"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "repair buffers"
    return "logic"


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "_"):
            return unit
    if re.match(r"[hfn][bm][0-9]\.", name):
        return "SRAM wrappers"
    return "unnamed"


def main():
    parser = argparse.ArgumentParser(description="Sum the sign-off command's power/instances.tsv by group and unit.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--workload-us", type=float, default=None, help="workload length, for the energy")
    args = parser.parse_args()

    groups = {}
    counts = {}
    units = {}
    total = 0.0
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power = float(row["total_w"]) * 1e3
            group = group_of(row["instance"], row["cell"])
            if group == "fillers":
                continue
            groups[group] = groups.get(group, 0.0) + power
            counts[group] = counts.get(group, 0) + 1
            if group in ("flip-flops", "logic", "repair buffers"):
                key = (unit_of(row["instance"]), group)
                units[key] = units.get(key, 0.0) + power
            total += power
    if not counts:
        sys.exit("power_groups: no instance read from " + args.instances)

    print("%-40s %8s %9s %7s" % ("group", "cells", "mW", "share"))
    for group in sorted(groups, key=lambda name: -groups[name]):
        print("%-40s %8d %9.2f %6.1f%%" % (group, counts[group], groups[group], 100.0 * groups[group] / total))
    print("%-40s %8d %9.2f" % ("total", sum(counts.values()), total))
    if args.workload_us:
        print("energy over %.1f us: %.0f nJ" % (args.workload_us, total * args.workload_us))

    print()
    print("%-16s %12s %12s %12s" % ("unit", "flip-flops", "logic", "buffers"))
    for unit in UNITS + ["SRAM wrappers", "unnamed"]:
        print("%-16s %12.2f %12.2f %12.2f" % (unit, units.get((unit, "flip-flops"), 0.0),
                                             units.get((unit, "logic"), 0.0), units.get((unit, "repair buffers"), 0.0)))


if __name__ == "__main__":
    main()
