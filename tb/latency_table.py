#!/usr/bin/env python3
# ============================================================================
# latency_table.py
# Core cycles per step from the latency probe's log
# ============================================================================

import argparse
import bisect
import re
import sys
from collections import defaultdict

# Steps as (label, from, to), each boundary the first stamp of that name
# except last_acs, which takes the last
STEPS = [
    ("crossing and clock start",   "last_sample",  "take"),
    ("configuration snapshot",     "take",         "run"),
    ("timing phase and frequency", "run",          "pe_fit_start"),
    ("channel fit and tables",     "pe_fit_start", "stream_start"),
    ("equalization",               "stream_start", "last_acs"),
    ("traceback flush",            "last_acs",     "fifo_last"),
    ("output to the port",         "fifo_last",    "port_last"),
    ("total to the last word",     "last_sample",  "port_last"),
    ("first word",                 "last_sample",  "port_first"),
    ("status and release",         "so_idle",      "idle"),
]
LAST_STAMP = {"last_acs"}


def read_log(path):
    core_edges = []
    stamps = defaultdict(dict)
    for line in open(path):
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "LATENCY_EDGE" and parts[1] == "core":
            core_edges.append(int(parts[3]))
        elif parts[0] == "LATENCY" and re.fullmatch(r"-?\d+", parts[1]):
            # The bench's own LATENCY lines name a run, not a burst
            burst, step, at = int(parts[1]), parts[2], int(parts[5])
            if burst >= 0:
                if step in LAST_STAMP:
                    stamps[burst][step] = at
                else:
                    stamps[burst].setdefault(step, at)
    return core_edges, stamps


def core_index(core_edges, at):
    # Number of core edges up to and including the time
    return bisect.bisect_right(core_edges, at)


def main():
    parser = argparse.ArgumentParser(description="Cycles per step from a latency probe log.")
    parser.add_argument("log")
    args = parser.parse_args()

    core_edges, stamps = read_log(args.log)
    bursts = sorted(b for b in stamps if "port_last" in stamps[b])
    if not core_edges or not bursts:
        print("latency table: no complete burst in the log")
        print("FAIL")
        return 1

    width = max(len(label) for label, _, _ in STEPS)
    print("Core cycles per step".ljust(width) + "".join("  burst %-3d" % b for b in bursts))
    missing = 0
    for label, start, end in STEPS:
        row = label.ljust(width)
        for b in bursts:
            if start in stamps[b] and end in stamps[b]:
                cycles = core_index(core_edges, stamps[b][end]) - core_index(core_edges, stamps[b][start])
                row += "  %9d" % cycles
            else:
                row += "  %9s" % "-"
                missing += 1
        print(row)

    if missing:
        print("FAIL: %d steps without both stamps" % missing)
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
