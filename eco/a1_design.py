#!/usr/bin/env python3
# ----------------------------------------------------------------------
# a1_design.py
# Design description of revision A1 from that of A0
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import sys


def guarded_cases(cases_folder):
    """Cases of A0 whose vectors hold a pivot of zero or below."""
    names = set()
    for name in sorted(os.listdir(cases_folder)):
        path = os.path.join(cases_folder, name, "case.txt")
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            match = re.search(r"^Pivots <= 0\s+(\d+)", handle.read(), re.M)
        if match and int(match.group(1)) > 0:
            names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser(description="Write the A1 design.json from the A0 one.")
    parser.add_argument("design", help="design.json of revision A0")
    parser.add_argument("source", help="A1 source tree, relative to the project root")
    parser.add_argument("cases", help="folder of the A0 test cases")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        if path.startswith(("rtl/", "tb/", "model/")):
            return os.path.join(args.source, path)
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]

    # A0 vectors of cases with a non-positive pivot no longer hold, because
    # the guard changes the reciprocal and GUARD reads 1 after them. Each
    # such case is run from its A1 copy, a1_NAME, which model/gen_a1_cases.py
    # writes from the same stimulus and REG with the guard on.
    guarded = guarded_cases(args.cases)
    runs = []
    for plusargs in bench["plusargs"]:
        match = re.search(r"\+case=(\S+)", plusargs)
        if not match:
            runs.append(plusargs)
            continue
        cases = []
        for name in match.group(1).split(","):
            if name in guarded:
                name = "a1_" + name
                if not os.path.isfile(os.path.join(args.cases, name, "case.txt")):
                    sys.exit("a1_design: %s needs the A1 vectors %s/%s" % (plusargs, args.cases, name))
                print("a1_design: %s runs %s in place of the A0 vectors" % (plusargs, name), file=sys.stderr)
            cases.append(name)
        runs.append(plusargs.replace(match.group(0), "+case=" + ",".join(cases)))
    bench["plusargs"] = runs

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
