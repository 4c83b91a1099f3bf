#!/usr/bin/env python3
# ----------------------------------------------------------------------
# memory_trace.py
# Memory of a process tree over time
# ----------------------------------------------------------------------

import argparse
import os
import time


def processes():
    found = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/cmdline", "rb") as handle:
                command = handle.read().replace(b"\0", b" ").decode(errors="replace").strip()
            with open(f"/proc/{entry}/statm") as handle:
                resident = int(handle.read().split()[1]) * os.sysconf("SC_PAGE_SIZE")
        except (FileNotFoundError, ProcessLookupError, IndexError):
            continue
        found[int(entry)] = (int(fields[1]), resident, command)
    return found


def system_used():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            values[name] = int(value.split()[0]) * 1024
    return values["MemTotal"] - values["MemAvailable"]


def tree(root, found):
    members = {root}
    grown = True
    while grown:
        grown = False
        for pid, (parent, _, _) in found.items():
            if parent in members and pid not in members:
                members.add(pid)
                grown = True
    return members


def label(command):
    words = command.split()
    if not words:
        return "?"
    name = os.path.basename(words[0])
    # Scripts run by an interpreter are named by the script
    if name.startswith(("python", "klayout", "magic", "netgen", "openroad", "sta", "tclsh")):
        for word in words[1:]:
            if word.endswith((".py", ".tcl", ".drc", ".lvs", ".lylvs")):
                return f"{name} {os.path.basename(word)}"
    return name


def main():
    parser = argparse.ArgumentParser(description="Sample the memory of a process and its children.")
    parser.add_argument("pid", type=int)
    parser.add_argument("log")
    parser.add_argument("--every", type=float, default=15.0)
    args = parser.parse_args()

    peaks = {}
    peak_total = 0
    start = time.time()
    with open(args.log, "w") as log:
        log.write("seconds total_gb machine_gb largest\n")
        while os.path.exists(f"/proc/{args.pid}"):
            found = processes()
            members = tree(args.pid, found)
            total = 0
            by_label = {}
            for pid in members:
                if pid in found:
                    _, resident, command = found[pid]
                    total += resident
                    name = label(command)
                    by_label[name] = by_label.get(name, 0) + resident
            for name, resident in by_label.items():
                peaks[name] = max(peaks.get(name, 0), resident)
            peak_total = max(peak_total, total)
            largest = sorted(by_label.items(), key=lambda item: -item[1])[:4]
            log.write("%.0f %.2f %.2f %s\n" % (time.time() - start, total / 1e9, system_used() / 1e9,
                                               "; ".join(f"{name} {resident / 1e9:.2f}" for name, resident in largest)))
            log.flush()
            time.sleep(args.every)
        log.write(f"peak total {peak_total / 1e9:.2f} GB\n")
        for name, resident in sorted(peaks.items(), key=lambda item: -item[1]):
            log.write(f"peak {resident / 1e9:6.2f} GB  {name}\n")


if __name__ == "__main__":
    main()
