#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stages.py
# Stage results kept or cleared by input content
# ----------------------------------------------------------------------

import hashlib
import os
import shutil
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each stage's own inputs and the names of its files; a stage's key also
# covers every earlier stage. The clock period file belongs to synthesis,
# because the flow remakes it, and all that follows, when the SDC is
# newer. The repair after routing is a stage of its own, so a change to
# it keeps the global and detailed route.
STAGES = [
    ("1", ["rtl/*.sv", "constraints/clogher_odm.func.sdc", "flow/config.mk", "flow/set_rc.tcl"],
     ["1_*", "clock_period.txt"]),
    ("2", ["flow/keep_registers.tcl", "flow/pins.tcl", "flow/scan_replace.tcl", "flow/read_constraints.tcl",
           "flow/macros.tcl", "flow/pdn.tcl", "flow/tracks.tcl", "flow/fastroute.tcl"], ["2_*"]),
    ("3", ["flow/place.tcl", "flow/sram_registers.tcl", "flow/local_registers.tcl", "flow/link_registers.tcl",
           "flow/spares.tcl", "flow/scan_chains.tcl", "flow/place_repair.tcl", "flow/rebuffer_strings.tcl"], ["3_*"]),
    ("4", ["flow/spares_fixed.tcl", "flow/cts.tcl", "flow/sram_clock.tcl", "flow/spare_clocks.tcl", "flow/clock_sinks.tcl", "flow/clock_fanout.tcl",
           "flow/link_hold.tcl"], ["4_*"]),
    ("5", ["flow/route.tcl", "flow/bank_sides.tcl", "flow/guides.tcl", "flow/grt_repair.tcl", "flow/diode_fanout.tcl"],
     ["5_1_*", "route.guide", "5_2_route.*", "5_route_drc.rpt*"]),
    ("5_3", ["flow/electrical_size.tcl", "flow/tie_cells.tcl", "flow/weak_drivers.tcl", "flow/eco_size.tcl", "flow/extract.tcl",
           "flow/routed_settings.tcl", "flow/crossing_nets.tcl"],
     ["5_2_route_size*", "5_2_size_drc.rpt", "5_3_*", "5_route.*", "congestion_size.rpt"]),
    ("6", [], ["6_*"]),
    # The A0 ECO on the base flow's final database (make a0-eco), in the
    # eco variant: the edits, then the repair with the flow's last steps
    ("eco_edit", ["flow/a0_eco_lib.tcl", "flow/a0_eco_edit.tcl"],
     ["6_0_start*", "6_0_edit.odb", "6_0_edit.guide", "6_0_edit.log", "eco_edit*"]),
    ("eco_size", ["flow/a0_eco_size.tcl", "flow/extract.tcl"],
     ["6_0_edit*.spef", "6_0_size*", "6_1*", "6_final*", "6_report*", "route.guide", "eco_size*", "final*",
      "signoff_parasitics"]),
    # The last two repairs, on the sign-off command's parasitics (make a0-final)
    ("a0_round1", ["flow/a0_eco_final.tcl", "flow/eco.mk"], ["*"]),
    ("a0_final", [], ["*"]),
]

# Stages whose files lie in a flow variant of their own
VARIANTS = {"eco_edit": "eco", "eco_size": "eco", "a0_round1": "a0_r1", "a0_final": "a0"}


def stage_keys():
    keys = []
    digest = hashlib.sha256()
    for name, patterns, _ in STAGES:
        for pattern in patterns:
            files = sorted(ROOT.glob(pattern))
            if not files:
                digest.update(f"missing {pattern}".encode())
            for path in files:
                digest.update(str(path.relative_to(ROOT)).encode())
                digest.update(path.read_bytes())
        keys.append((name, digest.hexdigest()))
    return keys


def stage_files(work, name):
    globs = dict((stage, names) for stage, _, names in STAGES)[name]
    found = []
    for folder in ("results", "logs", "reports"):
        base = work / folder / "ihp-sg13g2" / "clogher_odm" / VARIANTS.get(name, "base")
        if base.is_dir():
            for pattern in globs:
                found += sorted(base.glob(pattern))
    return sorted(set(found))


def check(work):
    stamps = work / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    stale = False
    now = time.time()
    for index, (name, key) in enumerate(stage_keys()):
        stamp = stamps / name
        if not stale and stamp.is_file() and stamp.read_text().strip() == key:
            # Dates follow the stage order, so make keeps the results
            for path in stage_files(work, name):
                os.utime(path, (now + index * 0.001, now + index * 0.001))
            continue
        if not stale:
            print(f"stages: stage {name} and later are rebuilt")
        stale = True
        stamp.unlink(missing_ok=True)
        for path in stage_files(work, name):
            if path.is_dir():
                shutil.rmtree(path)
            elif path.is_file():
                path.unlink()


def record(work):
    stamps = work / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    for name, key in stage_keys():
        results = [path for path in stage_files(work, name) if path.parent.parent.parent.parent.name == "results"]
        if not results:
            break
        (stamps / name).write_text(key + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("check", "record"):
        sys.exit("usage: stages.py check|record WORK_HOME")
    {"check": check, "record": record}[sys.argv[1]](Path(sys.argv[2]))
