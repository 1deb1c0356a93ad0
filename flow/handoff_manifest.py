#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py
# Model notes, sign-off match and manifest of the hand-off
# ==============================================================================
"""Sign-off match, model notes and manifest of the hand-off."""

import argparse
import csv
import datetime
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import textwrap

SRAM_NOTE = ("The SRAM macros have a typical timing view only, timed with a 10% derate, "
             "so every arc and check that depends on an SRAM path is an estimate.")

# Descriptions of the views, by file name
VIEWS = [
    (r"gds/.*\.gds$", "layout with the SRAM cells merged and pins drawn on metal"),
    (r"lef/.*\.lef$", "abstract: pins, supply straps and obstructions"),
    (r"netlist/.*_power\.v$", "netlist with supply pins, fill and tap cells"),
    (r"netlist/.*\.v$", "netlist without supply pins, fill and tap cells"),
    (r"spef/.*ss_.*\.spef$", "parasitics, kit's max.calibre RC rules"),
    (r"spef/.*ff_.*\.spef$", "parasitics, kit's min.calibre RC rules"),
    (r"spef/.*tt_.*\.spef$", "parasitics, kit's nom.calibre RC rules"),
    (r"lib/.*\.lib$", "timing model, functional mode"),
    (r"sdc/func\.sdc$", "functional constraints as committed, with the sign-off helper"),
    (r"sdc/shift\.sdc$", "scan shift constraints as committed, with the sign-off helper"),
    (r"sdc/.*_flat_.*\.sdc$", "self-contained, reference registers named, for netlist and SPEF"),
    (r"sdc/.*_boundary_.*\.sdc$", "self-contained, delays at the clock pins, for the timing model"),
    (r"doc/pin_order\.rst$", "pin order"),
    (r"doc/.*_spares\.csv$", "spare cells: cluster, place, status, tie and clock nets"),
    (r"doc/c1\.rst$", "clock-stop simulation record"),
    (r"doc/clock_stop\.txt$", "clock-stop simulation summary lines"),
    (r"doc/.*_masks\.txt$", "masks changed from the base release, by routed layer"),
]
CORNER = re.compile(r"(ss_100C_1v60|ff_n40C_1v95|tt_025C_1v80)")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
def signed_off(args):
    report = json.loads(pathlib.Path(args.report).read_text())
    hashes = set(report.get("inputs", {}).values())
    faults = []
    if report.get("verdict") != "PASS":
        faults.append(f"verdict {report.get('verdict')}")
    for path in (args.def_file, args.gds):
        if sha256(path) not in hashes:
            faults.append(f"{path} is not the file that sign-off read")
    if faults:
        print(f"FAIL {args.report}: " + "; ".join(faults))
        return 1
    print(f"PASS {args.report}: verdict PASS on this DEF and GDS")
    return 0


def notes(args):
    slacks = list(csv.DictReader(open(args.slacks, newline=""), delimiter="\t"))
    srams = [row["port"] for row in slacks if row["sram"] == "1"]
    text = textwrap.wrap(
        f"struvite_demod at {args.corner}, functional mode (scan_en and test_mode at 0), "
        "written from the routed block and its own parasitics at this corner alone. "
        f"{SRAM_NOTE} Port paths that start or end at an SRAM: {', '.join(srams) if srams else 'none'}. "
        "The checks at the inputs carry the block's 5% derates. The clock-to-output arcs and "
        "clock tree latencies carry none and can read slightly early.", 76)
    path = pathlib.Path(args.lib)
    lines = path.read_text().splitlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("library"))
    lines[start:start] = ["/*"] + [f" * {line}" for line in text] + [" */"]
    body = "\n".join(lines) + "\n"
    body, count = re.subn(r'^(\s*comment\s*:\s*)"[^"]*"', rf'\g<1>"{SRAM_NOTE}"', body, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"{path}: no comment attribute")
    path.write_text(body)
    print(f"notes added to {path}")
    return 0


def clock_stop(args):
    output = []
    for log in args.logs:
        lines = pathlib.Path(log).read_text().splitlines()
        kept = [line for line in lines if line.startswith(("FIGURE", "NOTE", "PASS"))]
        if not any(line.startswith("PASS clock_stop_tb") for line in kept):
            print(f"FAIL {log}: no PASS line")
            return 1
        output += [f"{log}:"] + [f"  {line}" for line in kept] + [""]
    pathlib.Path(args.out).write_text("\n".join(output))
    print(f"wrote {args.out}")
    return 0


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--"]).returncode != 0
    untracked = subprocess.run(["git", "ls-files", "--others", "--exclude-standard"],
                               capture_output=True, text=True, check=True).stdout.strip()
    return head + ("-dirty" if changed or untracked else "")


def manifest(args):
    folder = pathlib.Path(args.folder)
    rows = []
    for path in sorted(folder.rglob("*")):
        if not path.is_file() or path.name == "MANIFEST.rst":
            continue
        name = path.relative_to(folder).as_posix()
        description = next((text for pattern, text in VIEWS if re.search(pattern, name)), None)
        if description is None:
            raise SystemExit(f"{name}: no description of this view")
        corner = CORNER.search(name)
        rows.append([name, description, corner.group(1) if corner else "any", sha256(path)[:16]])

    heading = ["File", "View", "Corner", "SHA-256 (first 16)"]
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    table.append(rule)

    title = f"struvite_demod hand-off, release {args.release}"
    text = [
        "=" * len(title), title, "=" * len(title), "",
        "1. Build", "========", "",
        "The build is described in the following table.", "",
        "==========  ==========================================================",
        f"Commit      {commit()}",
        f"Run         {args.run}",
        f"Sign-off    {args.signoff}, verdict PASS on the same DEF and GDS",
        f"Written     {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        "==========  ==========================================================", "",
        "2. Views", "========", "",
        "The views are listed in the following table. Every file comes from the signed-off database "
        "or from a committed file of the same commit.", "",
    ] + table + [
        "",
        "3. Notes", "========", "",
        SRAM_NOTE,
        "",
        "The timing models hold the functional mode, with scan_en and test_mode at 0 by case "
        "analysis, so these two pins have no arcs. The checks at the inputs carry the block's derates, "
        "but the clock-to-output arcs and clock tree latencies carry none and can read slightly early. "
        "The read-back of the slow model (make liberty-check) measures that difference.",
        "",
        "The constraints as committed source the sign-off helper, which is not delivered. The flat "
        "forms name the reference register that the helper picks at each corner, and were checked "
        "to give the same port slacks as the committed constraints. The boundary forms shift every "
        "port delay by that register's clock arrival, so that it counts from the block's clock pin.",
        "",
        "Parasitics are extracted by the router with the kit's minimum, nominal and maximum RC rules, "
        "because the platform has one nominal rules file only.",
        "",
    ]
    (folder / "MANIFEST.rst").write_text("\n".join(text))
    print(f"wrote {folder / 'MANIFEST.rst'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("signed-off")
    step.add_argument("--report", required=True, help="sign-off report.json")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--gds", required=True)

    step = commands.add_parser("notes")
    step.add_argument("--lib", required=True)
    step.add_argument("--corner", required=True)
    step.add_argument("--slacks", required=True, help="port slacks of the routed block at the corner")

    step = commands.add_parser("clock-stop")
    step.add_argument("--out", required=True)
    step.add_argument("logs", nargs="+")

    step = commands.add_parser("manifest")
    step.add_argument("--folder", required=True)
    step.add_argument("--run", required=True)
    step.add_argument("--release", required=True)
    step.add_argument("--signoff", required=True)

    args = parser.parse_args()
    return {"signed-off": signed_off, "notes": notes, "clock-stop": clock_stop,
            "manifest": manifest}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
