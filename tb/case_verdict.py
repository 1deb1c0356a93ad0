#!/usr/bin/env python3
# ==============================================================================
# case_verdict.py
# Verdict of one bench run against its expectation
# ==============================================================================
"""Judge the log of one bench run. A run passes when the simulator exited
with 0, the bench printed BENCH PASS and no ERROR or FAIL line. A run that
must fail has to end in BENCH FAIL with a non-zero exit, its first ERROR line
must come after the line that shows the case was reached, and some ERROR line
must name the case. Either way every --require pattern must match a line, so
that a run which never reached its case is no verdict."""

import argparse
import pathlib
import re
import sys


def first_index(lines, pattern):
    for index, line in enumerate(lines):
        if re.search(pattern, line):
            return index
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--exit-code", type=int, required=True)
    parser.add_argument("--name", required=True, help="what the run is, for the verdict line")
    parser.add_argument("--expect", choices=["pass", "fail"], required=True)
    parser.add_argument("--require", action="append", default=[], help="a line must match this")
    parser.add_argument("--after", help="no ERROR line may come before the first line that matches")
    parser.add_argument("--error", help="some ERROR line must match this, for --expect fail")
    args = parser.parse_args()

    path = pathlib.Path(args.log)
    if not path.exists():
        print(f"{args.name}: NO VERDICT, {path} is missing")
        return 1
    lines = path.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("ERROR") or re.search(r"\bFAIL\b", line)]
    bench_pass = first_index(lines, r"^BENCH PASS") is not None
    bench_fail = first_index(lines, r"^BENCH FAIL") is not None
    problems = []

    for pattern in args.require:
        if first_index(lines, pattern) is None:
            problems.append(f"no line matches '{pattern}'")

    if args.expect == "pass":
        if args.exit_code != 0:
            problems.append(f"exit code {args.exit_code}")
        if not bench_pass:
            problems.append("no BENCH PASS")
        if errors:
            problems.append(f"{len(errors)} error lines, first: {errors[0]}")
    else:
        if args.exit_code == 0:
            problems.append("exit code 0")
        if not bench_fail:
            problems.append("no BENCH FAIL")
        if args.after is not None:
            reached = first_index(lines, args.after)
            first_error = first_index(lines, r"^ERROR")
            if reached is None:
                problems.append(f"the case was not reached ('{args.after}')")
            elif first_error is not None and first_error < reached:
                problems.append(f"an error came before the case: {lines[first_error]}")
        if args.error is not None and not any(re.search(args.error, line) for line in errors):
            problems.append(f"no error line matches '{args.error}'")

    shown = [line for line in lines if any(re.search(p, line) for p in args.require)]
    if args.expect == "fail":
        shown += errors[:2]
        named = [line for line in errors if args.error is not None and re.search(args.error, line)]
        shown += [line for line in named[:1] if line not in shown]
    if args.expect == "pass" and bench_pass:
        shown.append("BENCH PASS")

    if problems:
        print(f"{args.name}: NOT AS EXPECTED (expected {args.expect}): " + "; ".join(problems))
        for line in shown:
            print(f"    {line}")
        return 1
    verdict = "PASS" if args.expect == "pass" else "FAIL, as expected"
    print(f"{args.name}: {verdict}")
    for line in shown:
        print(f"    {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
