#!/usr/bin/env python3
# ==============================================================================
# macro_views.py
# Run-time LEF and Liberty copies of the SRAM macros
# ==============================================================================
"""Writes copies of the SRAM views that the layout flow reads.

The LEF copy gets an antenna gate area on every input pin, so that the
router repairs antennas on nets into the macros. The Liberty copy loses the
0.04 ns max_transition on the address and mask pins, which no cell meets and
which stops repair at the slow corner. The constraints set the limit instead.
"""
import argparse
import pathlib
import re

ANTENNA = "      ANTENNAGATEAREA 0.06 ;\n"


def lef_copy(source, target):
    lines = source.read_text().splitlines(keepends=True)
    output = []
    direction = None
    for line in lines:
        output.append(line)
        match = re.match(r"\s*DIRECTION\s+(\w+)", line)
        if match:
            direction = match.group(1)
            if direction == "INPUT":
                output.append(ANTENNA)
    count = sum(1 for line in output if line == ANTENNA)
    if count == 0:
        raise SystemExit(f"{source}: no input pin found")
    target.write_text("".join(output))
    return count


def liberty_copy(source, target, suffix):
    text = source.read_text()
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text,
                          flags=re.M)
    if count == 0:
        raise SystemExit(f"{source}: no 0.04 ns pin limit found")
    if suffix:
        text, renamed = re.subn(r"^(\s*library\s*\(\s*\"?)(\w+)", rf"\g<1>\g<2>{suffix}",
                                text, count=1, flags=re.M)
        if renamed != 1:
            raise SystemExit(f"{source}: no library name found")
    target.write_text(text)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", required=True, type=pathlib.Path)
    parser.add_argument("--lib-dir", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    (args.out / "lef").mkdir(parents=True, exist_ok=True)
    (args.out / "lib").mkdir(parents=True, exist_ok=True)
    for macro in args.macros:
        pins = lef_copy(args.lef_dir / f"{macro}.lef",
                        args.out / "lef" / f"{macro}.lef")
        # The timer keeps one library of a name, so the copy for the fast
        # corner is renamed.
        lib_name = f"{macro}_TT_1p8V_25C"
        for suffix in ("", "_fast"):
            limits = liberty_copy(args.lib_dir / f"{lib_name}.lib",
                                  args.out / "lib" / f"{lib_name}{suffix}.lib", suffix)
        print(f"{macro}: {pins} input pins with antenna area, "
              f"{limits} pin limits removed")


if __name__ == "__main__":
    main()
