#!/usr/bin/env python3
# ==============================================================================
# design_copy.py
# design.json of the release 2.1.1 copy
# ==============================================================================
"""Write the copy's design.json from the repository's, with the RTL, the
bench, its data and the model moved into the copy. Sign-off runs from the
repository root, so every path stays relative to it. The bench runs are
kept as they are."""

import argparse
import json
import pathlib
import sys


def moved(copy, path):
    return str(pathlib.PurePosixPath(copy) / path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="the repository's design.json")
    parser.add_argument("--copy", required=True, help="the copy, relative to the repository root")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    design["files"] = [moved(args.copy, path) for path in design["files"]]
    design["inc"] = [moved(args.copy, path) for path in design["inc"]]
    design["model"] = moved(args.copy, design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(args.copy, path) for path in bench[key]]

    missing = [path for path in design["files"] + design["inc"] + [design["model"]]
               + bench["files"] + bench["inc"] + bench["data"] if not pathlib.Path(path).exists()]
    if missing:
        sys.exit("design_copy: missing in the copy: " + ", ".join(missing))

    out = pathlib.Path(args.copy) / "design.json"
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {out}: {len(design['files'])} RTL files, {len(bench['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
