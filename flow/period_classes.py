#!/usr/bin/env python3
# ==============================================================================
# period_classes.py
# Failing paths by unit and path class
# ==============================================================================

import argparse
import collections
import contextlib
import io
import math
import os
import re
import sys

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------
# Tried in this order, and the first that takes an endpoint keeps it. Start
# and end are full pin names, and kind is the check of the endpoint
# (max_delay for a set_max_delay path). A crossing also needs a launch clock
# other than the capture clock.
Class = collections.namedtuple("Class", "name description kinds crossing start end")

ANY = r".*"
CLASSES = [
    Class("recovery", "recovery and removal", {"recovery", "removal"}, False, ANY, ANY),
    Class("scan_enable", "scan_en bound by max delay, where layout leaves it free", {"max_delay"},
          False, r"scan_en", ANY),
    Class("crossing", "max-delay paths between clocks", {"max_delay"}, True, ANY, ANY),
    Class("gate_enable", "enables of the clock gates", None, False, ANY, r".*/u_cell/GATE"),
    Class("sram_write", "into a macro's input pins", None, False, ANY, r".*/u_macro/\w+(\[\d+\])?"),
    Class("sram_read", "from a macro's output pins", None, False, r".*/u_macro/dout\d\[\d+\]", ANY),
    Class("acs_loop", "add-compare-select, path metric to path metric and decision", None, False,
          r"u_acs_array/.*|u_branch_metric/bm_.*", r"u_acs_array/.*"),
    Class("branch_metric", "branch metric and ISI cancellation", None, False, ANY, r"u_branch_metric/.*"),
    Class("estimator", "pilot estimator", None, False, ANY, r"u_pilot_estimator/.*"),
    Class("cordic_nco", "CORDIC and NCO", None, False, ANY, r"u_cordic/.*|u_derotator/nco_angle.*"),
    Class("derotator", "derotator", None, False, ANY, r"u_derotator/.*"),
    Class("other", "every endpoint that no class above takes", None, False, ANY, ANY),
]

# The path metric banks of the ACS loop
PATH_METRIC = r"u_acs_array/pm_bank.*/D"

HISTOGRAM_BIN = 0.1
HISTOGRAM_TOP = 1.0
# Each printed point of a path is rounded to 0.1 ps, so the sums of cell and
# wire delay may differ from the arrival by that much per point
ROUNDING = 0.0001

COLUMNS = ["slack", "kind", "launch", "capture", "start", "end"]
SIDES = ["setup", "hold", "recovery", "removal"]


class ParseError(Exception):
    pass


def classify(row):
    for entry in CLASSES:
        if entry.kinds is not None and row["kind"] not in entry.kinds:
            continue
        if entry.crossing and row["launch"] == row["capture"]:
            continue
        if re.fullmatch(entry.start, row["start"]) and re.fullmatch(entry.end, row["end"]):
            return entry.name
    raise ParseError("no class takes %s" % row["end"])


def unit_of(pin):
    if "/" not in pin:
        return "(port)"
    head = pin.split("/", 1)[0]
    return head if head.startswith("u_") else "(top)"


# ------------------------------------------------------------------------------
# Reports of the timing script
# ------------------------------------------------------------------------------
def read_lines(path):
    if not os.path.isfile(path):
        raise ParseError("missing report %s" % path)
    with open(path) as handle:
        return handle.read().splitlines()


def read_summary(folder):
    path = os.path.join(folder, "summary.rpt")
    summary = {"checks": {}}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words or words[0] == "check":
            continue
        if words[0] in ("corner", "parasitics", "clocks", "scan_en") and len(words) == 2:
            summary[words[0]] = words[1]
        elif words[0] == "core_period" and len(words) == 2:
            summary["core_period"] = float(words[1])
        elif words[0] in SIDES and len(words) == 5:
            worst = None if words[1] == "none" else float(words[1])
            summary["checks"][words[0]] = (worst, float(words[2]), int(words[3]), int(words[4]))
        elif words[0] in ("worst_slack_max", "worst_slack_min") and len(words) == 2:
            summary[words[0]] = float(words[1])
        else:
            raise ParseError("%s:%d: cannot read '%s'" % (path, number, line))
    needed = ["corner", "core_period", "parasitics", "clocks", "scan_en", "worst_slack_max",
              "worst_slack_min"]
    missing = [key for key in needed if key not in summary]
    missing += [side for side in SIDES if side not in summary["checks"]]
    if missing:
        raise ParseError("%s lacks %s" % (path, ", ".join(missing)))
    return summary


def read_rows(folder, name):
    path = os.path.join(folder, name)
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ParseError("%s does not start with the columns %s" % (path, " ".join(COLUMNS)))
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ParseError("%s:%d: cannot read '%s'" % (path, number, line))
        row = dict(zip(COLUMNS, fields))
        try:
            row["slack"] = float(row["slack"])
        except ValueError:
            raise ParseError("%s:%d: slack '%s' is no number" % (path, number, fields[0]))
        rows.append(row)
    return rows


def read_limit(folder):
    path = os.path.join(folder, "paths_limit.rpt")
    lines = read_lines(path)
    match = re.fullmatch(r"slack_limit\s+(-?\d+\.\d+)", lines[0]) if lines else None
    if not match:
        raise ParseError("cannot read %s" % path)
    return float(match.group(1))


# ------------------------------------------------------------------------------
# Full paths
# ------------------------------------------------------------------------------
NUMBER = r"-?\d+\.\d+"
DRIVER = re.compile(r"\s*(\d+)\s+(%s)\s+(%s)\s+(%s)\s+(%s)\s+([\^v])\s+(\S+)\s+\((\S+)\)"
                    % (NUMBER, NUMBER, NUMBER, NUMBER))
LOAD = re.compile(r"\s*(%s)\s+(%s)\s+(%s)\s+([\^v])\s+(\S+)\s+\((\S+)\)" % (NUMBER, NUMBER, NUMBER))
# Ideal clocks print a slew column on the clock edge as well
NOTE = re.compile(r"\s*(?:%s\s+)?(%s)\s+(%s)\s+(?:[\^v]\s+)?([a-z_ ()]+[a-z_)]|clock \S+ \((?:rise|fall) edge\))"
                  % (NUMBER, NUMBER, NUMBER))
# With ideal clocks the capture pin is printed with its time alone
MARK = re.compile(r"\s*(%s)\s+([\^v])\s+(\S+)\s+\((\S+)\)" % NUMBER)
TOTAL = re.compile(r"\s*(%s)\s+data (arrival|required) time" % NUMBER)
SLACK = re.compile(r"\s*(%s)\s+slack \((MET|VIOLATED)\)" % NUMBER)
NOTES = {"clock source latency", "clock network delay (ideal)", "clock network delay (propagated)",
         "clock uncertainty", "clock reconvergence pessimism", "library setup time",
         "library recovery time", "library hold time", "library removal time", "max_delay",
         "input external delay", "output external delay", "time borrowed from endpoint",
         "clock gating setup time", "data check setup time"}


def parse_point(line):
    match = DRIVER.fullmatch(line)
    if match:
        return {"type": "driver", "fanout": int(match.group(1)), "delay": float(match.group(4)),
                "time": float(match.group(5)), "pin": match.group(7), "cell": match.group(8)}
    match = LOAD.fullmatch(line)
    if match:
        return {"type": "load", "delay": float(match.group(2)), "time": float(match.group(3)),
                "pin": match.group(5), "cell": match.group(6)}
    match = MARK.fullmatch(line)
    if match:
        return {"type": "mark", "time": float(match.group(1)), "pin": match.group(3)}
    match = NOTE.fullmatch(line)
    if match:
        text = match.group(3)
        if text.startswith("clock ") and text.endswith(" edge)"):
            return {"type": "edge", "delay": float(match.group(1)), "time": float(match.group(2))}
        if text in NOTES:
            return {"type": "note", "text": text, "delay": float(match.group(1)),
                    "time": float(match.group(2))}
    return None


def measure(block, path, number):
    """Figures of one path from its launch and capture points."""
    start = block["start"]
    arrival = block["arrival"]
    required = block["required"]

    # The data path begins at the start point's own output
    first = None
    for index, point in enumerate(arrival):
        if point["type"] != "driver":
            continue
        if point["pin"].startswith(start + "/") or point["pin"] == start:
            first = index
            break
    if first is None:
        raise ParseError("%s:%d: the start point %s has no output in its path" % (path, number, start))
    before = arrival[first - 1] if first > 0 else None
    edges = [point for point in arrival[:first] if point["type"] == "edge"]

    launch_time = 0.0
    if before is not None:
        launch_time = before["time"]
        if before["type"] == "note" and before["text"] == "input external delay":
            launch_time -= before["delay"]
    launch_latency = launch_time - edges[0]["time"] if edges else None

    data = arrival[first:]
    cells = [point for point in data if point["type"] == "driver"]
    wires = [point for point in data if point["type"] == "load"]
    cell_delay = sum(point["delay"] for point in cells)
    wire_delay = sum(point["delay"] for point in wires)
    data_start = before["time"] if before is not None else 0.0
    if abs(cell_delay + wire_delay - (block["arrival_time"] - data_start)) > ROUNDING * (len(data) + 1):
        raise ParseError("%s:%d: cell and wire delays do not add up to the arrival" % (path, number))

    own = [point for point in cells if point["pin"].startswith(start + "/") or point["pin"] == start]
    depth = len(cells) - len(own)

    capture_edges = [point for point in required if point["type"] == "edge"]
    clock_pins = [point for point in required if point["type"] in ("driver", "load")]
    network = [point for point in required if point["type"] == "note"
               and point["text"].startswith("clock network delay")]
    capture_latency = None
    if network:
        capture_latency = network[0]["delay"]
    elif capture_edges and clock_pins:
        capture_latency = clock_pins[-1]["time"] - capture_edges[0]["time"]
    elif capture_edges:
        capture_latency = 0.0

    def note(*texts):
        found = [point["delay"] for point in required if point["type"] == "note" and point["text"] in texts]
        return found[0] if found else 0.0

    crpr = note("clock reconvergence pessimism")
    skew = None
    if launch_latency is not None and capture_latency is not None:
        skew = launch_latency - capture_latency - crpr

    return {
        "check_time": -note("library setup time", "library recovery time", "clock gating setup time",
                            "data check setup time"),
        "crpr": crpr,
        "skew": skew,
        "depth": depth,
        "cell_delay": cell_delay,
        "wire_delay": wire_delay,
        "data_delay": cell_delay + wire_delay,
        "fanout": max(point["fanout"] for point in cells),
        "launch_latency": launch_latency,
        "capture_latency": capture_latency,
        "cells": [(point["cell"], point["delay"]) for point in cells if point not in own],
    }


def read_paths(folder):
    path = os.path.join(folder, "paths.rpt")
    lines = read_lines(path)
    paths = {}
    block = None
    state = "between"
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if state == "between":
            if not text or text.startswith("[WARNING") or text.startswith("[INFO"):
                continue
            if not line.startswith("Startpoint: "):
                raise ParseError("%s:%d: cannot read '%s'" % (path, number, line))
            block = {"start": line.split()[1], "line": number, "arrival": [], "required": []}
            state = "head"
        elif state == "head":
            if line.startswith("Endpoint: "):
                block["end_instance"] = line.split()[1]
            elif line.startswith("Path Group: "):
                block["group"] = line[len("Path Group: "):].strip()
            elif line.startswith("Path Type: "):
                if text.split()[-1] != "max":
                    raise ParseError("%s:%d: a path of type %s" % (path, number, text.split()[-1]))
            elif text.startswith("Fanout") or text.startswith("---") or not text \
                    or (text.startswith("(") and text.endswith(")")):
                if text.startswith("---"):
                    if "end_instance" not in block or "group" not in block:
                        raise ParseError("%s:%d: a path without endpoint or group" % (path, number))
                    state = "arrival"
            else:
                raise ParseError("%s:%d: cannot read '%s'" % (path, number, line))
        elif state in ("arrival", "required"):
            total = TOTAL.fullmatch(line)
            if total:
                block[total.group(2) + "_time"] = float(total.group(1))
                state = "gap" if state == "arrival" else "tail"
                continue
            if not text and state == "required" and not block["required"]:
                continue
            point = parse_point(line)
            if point is None:
                raise ParseError("%s:%d: cannot read '%s'" % (path, number, line))
            block[state].append(point)
        elif state == "gap":
            if text:
                raise ParseError("%s:%d: cannot read '%s'" % (path, number, line))
            state = "required"
        elif state == "tail":
            slack = SLACK.fullmatch(line)
            if slack:
                block["slack"] = float(slack.group(1))
                loads = [point for point in block["arrival"] if point["type"] == "load"]
                if not loads:
                    raise ParseError("%s:%d: a path without an endpoint pin" % (path, block["line"]))
                block["end"] = loads[-1]["pin"]
                block.update(measure(block, path, block["line"]))
                bounded = any(point["type"] == "note" and point["text"] == "max_delay"
                              for point in block["required"])
                key = (block["end"], bounded)
                if key in paths:
                    raise ParseError("%s:%d: a second path to %s" % (path, block["line"], block["end"]))
                paths[key] = block
                state = "borrow"
            elif not (text.startswith("---") or TOTAL.fullmatch(line)):
                raise ParseError("%s:%d: cannot read '%s'" % (path, number, line))
        elif state == "borrow":
            if line.startswith("Startpoint: "):
                block = {"start": line.split()[1], "line": number, "arrival": [], "required": []}
                state = "head"
            elif text and not (text.startswith("Time Borrowing") or text.startswith("---")
                               or re.fullmatch(r"[A-Za-z_ ]+\s+%s" % NUMBER, text)):
                raise ParseError("%s:%d: cannot read '%s'" % (path, number, line))
    if state not in ("between", "borrow"):
        raise ParseError("%s ends inside a path" % path)
    return paths


# ------------------------------------------------------------------------------
# Printing
# ------------------------------------------------------------------------------
def figure(value, digits=3):
    return "-" if value is None else "%.*f" % (digits, value)


def print_table(title, header, rows):
    print(title)
    print()
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    print("  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip())
    print("  ".join("-" * width for width in widths))
    for row in rows:
        print("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    print()


def histogram(slacks):
    worst = min(slacks)
    low = math.floor(round(worst / HISTOGRAM_BIN, 6)) * HISTOGRAM_BIN
    edges = []
    edge = low
    while edge < HISTOGRAM_TOP - 1e-9:
        edges.append(edge)
        edge += HISTOGRAM_BIN
    counts = [0] * (len(edges) + 1)
    for slack in slacks:
        if slack >= HISTOGRAM_TOP:
            counts[-1] += 1
        else:
            counts[min(int((slack - low) / HISTOGRAM_BIN + 1e-9), len(edges) - 1)] += 1
    labels = ["%+.1f to %+.1f" % (round(edge, 1) + 0.0, round(edge + HISTOGRAM_BIN, 1) + 0.0)
              for edge in edges]
    labels.append("%+.1f and above" % HISTOGRAM_TOP)
    scale = max(counts[:-1] + [1])
    print("Slack histogram of the core_clk endpoints (ns)")
    print()
    for label, count in zip(labels, counts):
        bar = "" if label.endswith("above") else "#" * int(math.ceil(50.0 * count / scale))
        print("%-16s %7d  %s" % (label, count, bar))
    print()


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def neighbours(row, endpoints, starts):
    """Worst slack into the start register and out of the end register."""
    before = after = None
    start = instance_of(row["start"])
    if start is not None:
        into = [item for item in endpoints if instance_of(item["end"]) == start
                and item["class"] not in ("recovery", "scan_enable")]
        if into:
            worst = min(into, key=lambda item: item["slack"])
            before = (worst["slack"], worst["start"])
    end = instance_of(row["end"])
    if end is not None:
        out = [item for item in starts if instance_of(item["pin"]) == end and item["slack"] is not None]
        if out:
            worst = min(out, key=lambda item: item["slack"])
            after = (worst["slack"], worst["pin"])
    return before, after


def read_starts(folder):
    path = os.path.join(folder, "starts.rpt")
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["slack", "pin"]:
        raise ParseError("%s does not start with the columns slack pin" % path)
    starts = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2 or not re.fullmatch(r"none|%s" % NUMBER, fields[0]):
            raise ParseError("%s:%d: cannot read '%s'" % (path, number, line))
        starts.append({"slack": None if fields[0] == "none" else float(fields[0]), "pin": fields[1]})
    if not starts:
        raise ParseError("%s lists no register output" % path)
    return starts


def acs_lines(label, summary, rows, paths, limit):
    """The worst ACS path, and the worst into the path metric banks."""
    lines = []
    for part, pattern in (("class", r".*"), ("path metric", PATH_METRIC)):
        acs = [row for row in rows if row["class"] == "acs_loop" and re.fullmatch(pattern, row["end"])]
        if not acs:
            raise ParseError("%s: no endpoint of the ACS loop matches %s" % (label, pattern))
        worst = min(acs, key=lambda row: row["slack"])
        block = paths.get((worst["end"], False))
        if block is None:
            raise ParseError("%s: the worst ACS path (%.4f ns) is not in paths.rpt, whose limit is %.4f ns"
                             % (label, worst["slack"], limit))
        lines.append([label, "%.1f" % summary["core_period"], summary["parasitics"], part,
                      figure(worst["slack"]), figure(block["data_delay"]), block["depth"],
                      worst["start"], worst["end"]])
    return lines


def load_run(folder):
    summary = read_summary(folder)
    if not summary["corner"].startswith("ss_"):
        raise ParseError("%s holds the %s corner, not ss" % (folder, summary["corner"]))
    endpoints = read_rows(folder, "endpoints.rpt")
    failing = read_rows(folder, "failing.rpt")
    core = read_rows(folder, "core_slacks.rpt")
    recovery = read_rows(folder, "recovery.rpt")
    removal = read_rows(folder, "removal.rpt")
    gates = read_rows(folder, "gates.rpt")
    limit = read_limit(folder)
    paths = read_paths(folder)
    starts = read_starts(folder)

    # The lists must agree with each other and with the summary
    keys = {(row["end"], row["kind"]) for row in endpoints}
    if len(keys) != len(endpoints):
        raise ParseError("%s: an endpoint is listed twice under one kind" % folder)
    if [row for row in endpoints if row["slack"] < 0] != failing:
        raise ParseError("%s: failing.rpt differs from the failing rows of endpoints.rpt" % folder)
    if [row for row in endpoints if row["capture"] == "core_clk"] != core:
        raise ParseError("%s: core_slacks.rpt differs from the core_clk rows of endpoints.rpt" % folder)
    setup = summary["checks"]["setup"]
    if setup[3] != len(endpoints) or setup[2] != len(failing):
        raise ParseError("%s: summary and endpoints.rpt count different endpoints" % folder)
    if endpoints and abs(setup[0] - endpoints[0]["slack"]) > 1.5 * ROUNDING:
        raise ParseError("%s: summary and endpoints.rpt give different setup WNS" % folder)
    if len(recovery) != summary["checks"]["recovery"][3] or len(removal) != summary["checks"]["removal"][3]:
        raise ParseError("%s: summary and recovery.rpt or removal.rpt disagree" % folder)
    if not gates:
        raise ParseError("%s: gates.rpt lists no clock gate" % folder)
    for row in endpoints:
        row["class"] = classify(row)

    # Every endpoint under the limit has its full path, and no other. A slack
    # within rounding of the limit may fall either way.
    needed = {(row["end"], row["kind"] == "max_delay") for row in endpoints
              if row["slack"] < limit - ROUNDING}
    allowed = {(row["end"], row["kind"] == "max_delay") for row in endpoints
               if row["slack"] <= limit + ROUNDING}
    if not needed <= set(paths) <= allowed:
        raise ParseError("%s: paths.rpt has %d paths, endpoints.rpt %d under the limit of %.4f ns"
                         % (folder, len(paths), len(needed), limit))
    for row in endpoints:
        block = paths.get((row["end"], row["kind"] == "max_delay"))
        if block is not None and abs(block["slack"] - row["slack"]) > 1.5 * ROUNDING:
            raise ParseError("%s: %s has slack %.4f in paths.rpt and %.4f in endpoints.rpt"
                             % (folder, row["end"], block["slack"], row["slack"]))
    return summary, endpoints, failing, core, recovery, removal, gates, limit, paths, starts


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def report(args):
    summary, endpoints, failing, core, recovery, removal, gates, limit, paths, starts = load_run(args.run)
    fast = read_summary(args.hold) if args.hold else None
    if fast is not None and not fast["corner"].startswith("ff_"):
        raise ParseError("%s holds the %s corner, not ff" % (args.hold, fast["corner"]))
    if fast is not None and abs(fast["core_period"] - summary["core_period"]) > 1e-6:
        raise ParseError("the ff run has another core period")
    others = []
    for item in args.acs:
        if "=" not in item:
            raise ParseError("--acs takes LABEL=FOLDER, not %s" % item)
        label, folder = item.split("=", 1)
        other = load_run(folder)
        others.append((label, other[0], other[1], other[8], other[7]))

    # Run and main figures
    print("Timing at core_clk %.1f ns, %s, %s parasitics, %s clocks, scan_en %s"
          % (summary["core_period"], summary["corner"], summary["parasitics"], summary["clocks"],
             summary["scan_en"]))
    print()
    rows = []
    for side in SIDES:
        worst, total, count, ends = summary["checks"][side]
        rows.append([side, summary["corner"], figure(worst), figure(total), count, ends])
    if fast is not None:
        for side in ("hold", "removal"):
            worst, total, count, ends = fast["checks"][side]
            rows.append([side, fast["corner"], figure(worst), figure(total), count, ends])
    print_table("Main figures (ns)", ["check", "corner", "wns", "tns", "failing", "endpoints"], rows)

    # Capture clock and check
    groups = collections.OrderedDict()
    for row in endpoints:
        key = (row["capture"], row["kind"])
        count, failed, total, worst = groups.get(key, (0, 0, 0.0, None))
        worst = row["slack"] if worst is None else min(worst, row["slack"])
        failed += row["slack"] < 0
        total += min(row["slack"], 0.0)
        groups[key] = (count + 1, failed, total, worst)
    rows = [[capture, kind, figure(worst), figure(total), failed, count]
            for (capture, kind), (count, failed, total, worst) in sorted(groups.items())]
    print_table("Setup-side slack by capture clock and check (ns)",
                ["capture", "kind", "wns", "tns", "failing", "endpoints"], rows)

    # How endpoints are sorted
    rows = []
    for entry in CLASSES:
        kinds = ",".join(sorted(entry.kinds)) if entry.kinds else "any"
        clocks = "differ" if entry.crossing else "any"
        rows.append([entry.name, kinds, clocks, entry.start, entry.end, entry.description])
    print_table("Path classes, tried in this order (full pin names, regular expressions)",
                ["class", "kind", "clocks", "start", "end", "meaning"], rows)

    # Failing endpoints by unit
    by_unit = collections.OrderedDict()
    for row in failing:
        unit = unit_of(row["end"])
        count, total, worst = by_unit.get(unit, (0, 0.0, 0.0))
        by_unit[unit] = (count + 1, total + row["slack"], min(worst, row["slack"]))
    rows = [[unit, count, figure(worst), figure(total)]
            for unit, (count, total, worst) in sorted(by_unit.items(), key=lambda item: item[1][2])]
    if not rows:
        rows = [["(none)", 0, "-", "-"]]
    print_table("Failing setup-side endpoints by unit of the endpoint",
                ["unit", "failing", "wns", "tns"], rows)

    # Failing endpoints and worst path by class
    rows = []
    worst_rows = []
    stage_rows = []
    for entry in CLASSES:
        members = [row for row in endpoints if row["class"] == entry.name]
        failed = [row for row in members if row["slack"] < 0]
        worst = min(members, key=lambda row: row["slack"]) if members else None
        rows.append([entry.name, len(failed), figure(sum(row["slack"] for row in failed)),
                     figure(worst["slack"]) if worst else "-", len(members)])
        if worst is None:
            continue
        block = paths.get((worst["end"], worst["kind"] == "max_delay"))
        if block is None:
            worst_rows.append([entry.name, figure(worst["slack"]), "over the path limit", "", "", "",
                               "", "", "", "", "", "", worst["start"], worst["end"]])
            continue
        worst_rows.append([entry.name, figure(worst["slack"]), block["depth"], figure(block["cell_delay"]),
                           figure(block["wire_delay"]), figure(block["data_delay"]), block["fanout"],
                           figure(block["launch_latency"]), figure(block["capture_latency"]),
                           figure(block["crpr"]), figure(block["skew"]), figure(block["check_time"]),
                           worst["start"], worst["end"]])
        before, after = neighbours(worst, endpoints, starts)
        slowest = sorted(block["cells"], key=lambda item: -item[1])[:3]
        stage_rows.append([entry.name, figure(before[0]) if before else "-", before[1] if before else "",
                           figure(after[0]) if after else "-", after[1] if after else "",
                           " ".join("%s %.2f" % (cell.replace("sky130_fd_sc_hd__", ""), delay)
                                    for cell, delay in slowest)])
    print_table("Setup-side endpoints by class (ns)",
                ["class", "failing", "tns", "wns", "endpoints"], rows)
    print_table("Worst path of each class (ns; depth counts the cells after the start point, skew is "
                "launch less capture latency less CRPR, check is the library setup or recovery time, "
                "'-' where the latency is ignored)",
                ["class", "slack", "depth", "cell", "wire", "data", "fanout", "launch", "capture", "crpr",
                 "skew", "check", "start", "end"], worst_rows)
    print_table("Stages beside the worst path of each class (ns; before is the worst path into the start "
                "register, after the worst out of the end register)",
                ["class", "before", "from", "after", "out of", "slowest cells"], stage_rows)

    # Clock pairs of the crossings
    pairs = collections.OrderedDict()
    for row in endpoints:
        if row["class"] != "crossing":
            continue
        key = (row["launch"], row["capture"])
        count, failed, worst = pairs.get(key, (0, 0, None))
        worst = row["slack"] if worst is None else min(worst, row["slack"])
        pairs[key] = (count + 1, failed + (row["slack"] < 0), worst)
    rows = [[launch, capture, count, failed, figure(worst)]
            for (launch, capture), (count, failed, worst) in sorted(pairs.items())]
    print_table("Crossings by clock pair (ns)", ["launch", "capture", "paths", "failing", "wns"], rows)

    # Clock gate enables, setup and hold at the same corner
    rows = []
    for side in ("setup", "hold"):
        checks = [row for row in gates if row["kind"].endswith(side)]
        if not checks:
            raise ParseError("gates.rpt has no %s check" % side)
        for row in checks[:10 if side == "setup" else 3]:
            rows.append([side, figure(row["slack"]), row["end"].rsplit("/u_cell/", 1)[0], row["start"]])
    print_table("Clock gate enables at %s, worst ten for setup and three for hold (ns)" % summary["corner"],
                ["check", "slack", "gate", "start"], rows)

    # Recovery and removal
    rows = []
    for name, items in (("recovery", recovery), ("removal", removal)):
        if items:
            rows.append([name, figure(items[0]["slack"]), sum(row["slack"] < 0 for row in items),
                         len(items), items[0]["start"], items[0]["end"]])
    print_table("Recovery and removal at %s (ns)" % summary["corner"],
                ["check", "wns", "failing", "endpoints", "start", "end"], rows)

    # The add-compare-select loop
    rows = acs_lines(args.label, summary, endpoints, paths, limit)
    for label, other_summary, other_rows, other_paths, other_limit in others:
        rows += acs_lines(label, other_summary, other_rows, other_paths, other_limit)
    print_table("ACS loop at %s (ns; path metric is the worst path into the banks, %s)"
                % (summary["corner"], PATH_METRIC),
                ["run", "period", "parasitics", "part", "slack", "data", "depth", "start", "end"], rows)

    histogram([row["slack"] for row in core])


def main():
    parser = argparse.ArgumentParser(description="Failing paths by unit and path class")
    parser.add_argument("run", help="folder of the ss reports of flow/period_timing.tcl")
    parser.add_argument("--hold", help="folder of the ff run, for the hold figure")
    parser.add_argument("--acs", action="append", default=[], metavar="LABEL=FOLDER",
                        help="another ss run whose ACS loop is printed beside this one")
    parser.add_argument("--label", default="this run", help="name of the run in the ACS table")
    args = parser.parse_args()

    # Nothing is printed unless every report was read
    text = io.StringIO()
    try:
        with contextlib.redirect_stdout(text):
            report(args)
    except ParseError as error:
        print("Error: %s" % error)
        return 1
    except (ValueError, IndexError) as error:
        print("Error: unreadable report (%s)" % error)
        return 1
    sys.stdout.write(text.getvalue())
    return 0


if __name__ == "__main__":
    sys.exit(main())
