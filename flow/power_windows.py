#!/usr/bin/env python3
# ==============================================================================
# power_windows.py
# Pin activity and power of dump windows
# ==============================================================================

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_report  # noqa: E402

MIN_WINDOW_US = 20.0
ACTIVE_EDGES = 8
SCOPE = ("struvite_demod_tb", "dut")
WINDOWS = ("running", "stopped")


def fail(message):
    print(f"Error: {message}", file=sys.stderr)
    sys.exit(1)


# ==============================================================================
# Nets and pins of the DEF
# ==============================================================================
def read_def_nets(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    nets = {}
    inside = False
    current = None
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1].replace("\\", "")
                nets[current] = []
            if current is None:
                continue
            # Connections stand before the first '+' of a net
            body = text.split("+", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                nets[current].append((instance.replace("\\", ""), pin.replace("\\", "")))
            if "+" in text or text.endswith(";"):
                current = None
    if not nets:
        fail(f"{path}: no NETS section")
    return nets


# ==============================================================================
# Value changes
# ==============================================================================
def read_vcd(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    stream = open(path)
    scale = None
    scope = []
    names = {}
    # Header: names in the design scope only, vectors split into bits
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$timescale":
            match = re.match(r"(\d+)\s*([munpf]?s)", " ".join(fields[1:-1]))
            if not match:
                fail(f"{path}: unparsed timescale")
            unit = {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[match.group(2)]
            scale = int(match.group(1)) * unit
        elif fields[0] == "$scope":
            scope.append(fields[2])
        elif fields[0] == "$upscope":
            scope.pop()
        elif fields[0] == "$var" and tuple(scope) == SCOPE:
            # Escaped names keep their backslash in the dump
            width, code, name = int(fields[2]), fields[3], fields[4].removeprefix("\\")
            bits = fields[5] if len(fields) > 6 else ""
            if width == 1:
                names[name + bits] = (code, 0)
            else:
                match = re.match(r"\[(\d+):(\d+)\]$", bits)
                if not match:
                    fail(f"{path}: unparsed vector {name} {bits}")
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                for position, bit in enumerate(range(high, low + step, step)):
                    names[f"{name}[{bit}]"] = (code, position)
        elif fields[0] == "$enddefinitions":
            break
    if scale is None:
        fail(f"{path}: no timescale")
    if not names:
        fail(f"{path}: no signals in scope {'.'.join(SCOPE)}")

    widths = collections.Counter(code for code, position in names.values())
    # Per code and bit: last value, time of the last change, high time, transitions
    state = {code: [[None, 0, 0, 0.0] for _ in range(widths[code])] for code in widths}

    def change(entry, value, time):
        last = entry[0]
        if last is not None and value != last:
            if last == "1":
                entry[2] += time - entry[1]
            entry[3] += 0.5 if "x" in (value, last) or "z" in (value, last) else 1.0
            entry[1] = time
        elif last is None:
            entry[1] = time
        elif value == last:
            return
        entry[0] = value

    first = None
    time = 0
    changes = 0
    for line in stream:
        head = line[0]
        if head == "#":
            time = int(line[1:])
            if first is None:
                first = time
        elif head in "01xzXZ":
            entries = state.get(line[1:].rstrip())
            if entries is not None:
                change(entries[0], head.lower(), time)
                changes += 1
        elif head in "bB":
            value, code = line[1:].split()
            entries = state.get(code)
            if entries is not None:
                value = value.lower()
                value = value.rjust(len(entries), "x" if value[0] in "xz" else "0")
                for position, entry in enumerate(entries):
                    change(entry, value[position], time)
                changes += 1
    stream.close()
    if first is None or time <= first:
        fail(f"{path}: no time passes in the dump")

    length = time - first
    activity = {}
    for name, (code, position) in names.items():
        value, since, high, transitions = state[code][position]
        if value == "1":
            high += time - since
        activity[name] = (transitions / (length * scale), high / length)
    return {"start_us": first * scale * 1e6, "end_us": time * scale * 1e6,
            "length_us": length * scale * 1e6, "signals": len(names), "changes": changes,
            "activity": activity}


# ==============================================================================
# Activity step
# ==============================================================================
def escape(key):
    return re.sub(r"([\[\]$\\\"{}])", r"\\\1", key)


def step_activity(args):
    nets = read_def_nets(args.def_file)
    dump = read_vcd(args.vcd)
    activity = dump["activity"]
    missing = sorted(net for net in nets if net not in activity)
    pins = sum(len(connections) for connections in nets.values())
    print(f"WINDOW {args.window} {dump['start_us']:.3f} to {dump['end_us']:.3f} us, "
          f"{dump['length_us']:.3f} us, {dump['signals']} signals, {dump['changes']} value changes")
    print(f"NETS def {len(nets)} in dump {len(nets) - len(missing)} missing {len(missing)}, pins {pins}")
    if missing:
        fail(f"the dump misses {len(missing)} of {len(nets)} nets of the DEF, first {' '.join(missing[:5])}")
    if dump["length_us"] < MIN_WINDOW_US:
        fail(f"window {args.window} lasts {dump['length_us']:.3f} us, under {MIN_WINDOW_US} us")

    os.makedirs(args.out, exist_ok=True)
    clocks = collections.defaultdict(dict)
    with open(os.path.join(args.out, "activity.tcl"), "w") as stream:
        for net, connections in nets.items():
            rate, duty = activity[net]
            for instance, pin in connections:
                key = pin if instance == "PIN" else instance.replace("/", ".") + "." + pin
                stream.write(f'set "::so::activity({escape(key)})" {{{rate:.6g} {duty:.6g}}}\n')
                if instance in power_report.SRAMS and pin in ("clk0", "clk1"):
                    clocks[instance][pin] = rate
    summary = {key: dump[key] for key in ("start_us", "end_us", "length_us", "signals", "changes")}
    summary.update(window=args.window, nets=len(nets), pins=pins, sram_clocks=clocks)
    with open(os.path.join(args.out, "window.json"), "w") as stream:
        json.dump(summary, stream, indent=1)


# ==============================================================================
# Report step
# ==============================================================================
def read_share(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    text = open(path).read()
    if not re.search(r"^BENCH PASS", text, re.M):
        fail(f"{path}: the workload run did not pass")
    match = re.search(r"^POWER SHARE running (\S+) ns of (\S+) ns", text, re.M)
    if not match:
        fail(f"{path}: no running share")
    runs = re.findall(r"^POWER CLOCK (start|stop)\s+(\S+) ns", text, re.M)
    return float(match.group(1)) / float(match.group(2)), float(match.group(2)) / 1000.0, runs


def window_power(folder):
    summary = power_report.read_json(os.path.join(folder, "window.json"))
    cells = power_report.read_instances(os.path.join(folder, "units"))
    groups = power_report.read_groups(os.path.join(folder, "units"))
    power_report.classify(cells)
    classes = collections.defaultdict(float)
    parts = [0.0, 0.0, 0.0]
    units = collections.Counter()
    for cell in cells:
        classes[cell["class"]] += sum(cell["power"])
        for index in range(3):
            parts[index] += cell["power"][index]
        units[cell["unit"]] += sum(cell["power"])
    if abs(sum(classes.values()) - groups["total"][3]) > 1e-3 * groups["total"][3]:
        fail(f"{folder}: instances sum to {sum(classes.values()):.4f} mW, "
             f"the analyser gives {groups['total'][3]:.4f} mW")
    # The assumed figure counts for a macro whose clock runs in the window.
    # A window closes one core cycle late, so a clock with only the edges of
    # that cycle counts as stopped.
    assumed = 0.0
    for name, (_, value) in power_report.SRAMS.items():
        rates = summary["sram_clocks"].get(name, {})
        if not rates:
            fail(f"{folder}: no clock activity for {name}")
        if max(rates.values()) * summary["length_us"] * 1e-6 > ACTIVE_EDGES:
            assumed += value
            units[name.rsplit("/", 1)[0] + " SRAM"] += value
    signoff_assumed = sum(value for _, value in power_report.SRAMS.values())
    total = groups["total"][3] + assumed
    return {"summary": summary, "classes": classes, "parts": parts, "assumed": assumed,
            "units": units, "total": total, "signoff_total": groups["total"][3] + signoff_assumed}


def step_report(args):
    mw = power_report.mw
    table = power_report.table
    share, run_us, runs = read_share(args.share_log)
    signoff = power_report.read_json(os.path.join(args.signoff, "report.json"))["figures"]["power_mw"]
    data = {name: window_power(os.path.join(args.out, name)) for name in WINDOWS}
    output = []

    rows = []
    for name in WINDOWS:
        summary = data[name]["summary"]
        rows.append([name, f"{summary['start_us']:.3f}", f"{summary['end_us']:.3f}",
                     f"{summary['length_us']:.3f}", summary["nets"], summary["pins"], summary["changes"]])
    output.append(("Windows", table(rows, ["Window", "From (us)", "To (us)", "Length (us)", "Nets",
                                           "Pins", "Value changes"])))

    labels = [("clock", "clock"), ("sequential", "sequential"), ("combinational", "combinational"),
              ("macro", "macro (Liberty)")]
    rows = [[label] + [mw(data[name]["classes"][key]) for name in WINDOWS] for key, label in labels]
    rows.append(["macro (assumed)"] + [mw(data[name]["assumed"]) for name in WINDOWS])
    rows.append("-")
    for index, label in enumerate(("internal", "switching", "leakage")):
        rows.append([label] + [mw(data[name]["parts"][index]) for name in WINDOWS])
    rows.append("-")
    rows.append(["total"] + [mw(data[name]["total"]) for name in WINDOWS])
    output.append(("Power by class (mW)", table(rows, ["Class"] + list(WINDOWS))))

    names = sorted(set(data["running"]["units"]) | set(data["stopped"]["units"]),
                   key=lambda unit: -data["running"]["units"][unit])
    rows = [[unit] + [mw(data[name]["units"][unit]) for name in WINDOWS] for unit in names]
    output.append(("Power by unit (mW)", table(rows, ["Unit"] + list(WINDOWS))))

    # Sign-off adds the assumed SRAM power at all times, so the closure does
    # the same
    weighted = share * data["running"]["signoff_total"] + (1 - share) * data["stopped"]["signoff_total"]
    active = share * data["running"]["total"] + (1 - share) * data["stopped"]["total"]
    rows = [["running share (%)", f"{100 * share:.2f}"],
            ["run length (us)", f"{run_us:.3f}"],
            ["weighted sum, SRAMs always active (mW)", mw(weighted)],
            ["whole run, sign-off (mW)", mw(signoff)],
            ["difference (%)", f"{100 * (weighted - signoff) / signoff:+.2f}"],
            ["weighted sum, SRAMs active with their clock (mW)", mw(active)]]
    changes = ", ".join(f"{kind} {float(at) / 1000:.3f}" for kind, at in runs)
    output.append(("Closure", table(rows, ["Figure", "Value"]) + f"\n\nGated clock (us): {changes}"))

    if args.record:
        record = power_report.read_record(args.record)
        windows = record["window"]
        rows = []
        for key, label in labels + [("assumed", "macro (assumed)")]:
            now = [data[name]["assumed"] if key == "assumed" else data[name]["classes"][key] for name in WINDOWS]
            rows.append([label] + [mw(value) for pair in zip(windows[key], now) for value in pair])
        rows.append("-")
        rows.append(["total"] + [mw(value) for pair in zip(windows["total"], [data[n]["total"] for n in WINDOWS])
                                 for value in pair])
        header = ["Class"] + [f"{name} {run}" for name in WINDOWS for run in ("pw1", "now")]
        output.append(("Classes against record pw1 (mW)", table(rows, header) + f"\n\nRecord: {args.record}"))

        # A unit's gates and their trees count with the unit
        def unit_power(name, unit):
            units = data[name]["units"]
            return units[unit] + units["clock gates, " + unit]

        rows = []
        for unit, values in record["window_unit"].items():
            if unit.startswith("tree:"):
                name = "clock tree, " + unit[len("tree:"):].replace("_", " ")
            elif "/" in unit:
                name = unit + " SRAM"
            else:
                name = unit
            rows.append([name] + [mw(value) for pair in zip(values, [unit_power(w, name) for w in WINDOWS])
                                  for value in pair])
        output.append(("Units against record pw1 (mW)", table(rows, ["Unit"] + header[1:])
                       + "\n\nA unit's figure now includes its own gates and the trees below them."))

    path = os.path.join(args.out, "windows_report.txt")
    with open(path, "w") as stream:
        for title, body in output:
            stream.write(title + "\n" + "-" * len(title) + "\n\n" + body + "\n\n")
    print(open(path).read())
    print(f"power windows: PASS, {path}")


def main():
    parser = argparse.ArgumentParser(description="Power in dump windows")
    steps = parser.add_subparsers(dest="step", required=True)
    activity = steps.add_parser("activity")
    activity.add_argument("--vcd", required=True)
    activity.add_argument("--def", dest="def_file", required=True)
    activity.add_argument("--window", choices=WINDOWS, required=True)
    activity.add_argument("--out", required=True)
    report = steps.add_parser("report")
    report.add_argument("--out", required=True)
    report.add_argument("--signoff", required=True)
    report.add_argument("--share-log", required=True)
    report.add_argument("--record", default="", help="table of record pw1 to compare with")
    args = parser.parse_args()
    {"activity": step_activity, "report": step_report}[args.step](args)


if __name__ == "__main__":
    main()
