#!/usr/bin/env python3
import argparse
import os
import re
import sys

TRACE_LINE = re.compile(r"^([DRP]) (\d+) (\d+)( [0-9a-f]+)+$")
VERDICT_LINE = re.compile(r"^BENCH (PASS|FAIL: \d+ errors)$")
DOMAINS = "DRP"


# One side of a run: SIDE/RUN.log, RUN.status and RUN.trace under the folder. Edges of two clocks
# that meet are written in either order, so lines are sorted by time and then by domain.
def read_side(folder, side, run, errors):
    base = os.path.join(folder, side, run)
    for ending in (".log", ".status", ".trace"):
        if not os.path.exists(base + ending):
            errors.append(f"{run}: no {base + ending}")
            return None

    status = open(base + ".status").read().strip()
    if status != "0":
        errors.append(f"{run}: {side} ended with exit status {status or 'none'}")
    verdicts = [line for line in open(base + ".log", errors="replace").read().splitlines()
                if VERDICT_LINE.match(line)]
    if len(verdicts) != 1:
        errors.append(f"{run}: {len(verdicts)} bench verdicts in {side}, expected one")

    lines = []
    for number, line in enumerate(open(base + ".trace", errors="replace").read().splitlines(), 1):
        match = TRACE_LINE.match(line)
        if not match:
            errors.append(f"{run}: unparsed line {number} of {base}.trace: {line}")
            return None
        lines.append((int(match.group(3)), DOMAINS.index(match.group(1)), line))
    if not lines:
        errors.append(f"{run}: {base}.trace is empty")
        return None
    lines.sort(key=lambda entry: entry[:2])
    return verdicts[-1] if verdicts else "no verdict", [entry[2] for entry in lines]


# Index of the first differing line and the number of differing lines, or None when the same.
def compare(first, second):
    differing = sum(1 for a, b in zip(first, second) if a != b) + abs(len(first) - len(second))
    if differing == 0:
        return None
    index = next((i for i, (a, b) in enumerate(zip(first, second)) if a != b), min(len(first), len(second)))
    return index, differing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with SIDE/RUN.log, RUN.status and RUN.trace")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--compare", nargs="+", required=True, metavar="SIDE:SIDE")
    parser.add_argument("--verdict", nargs="*", default=[], metavar="SIDE:pass|fail",
                        help="bench verdict of a side, pass unless given")
    parser.add_argument("--differ", action="store_true", help="pass only when every pair differs")
    args = parser.parse_args()

    pairs = [tuple(pair.split(":")) for pair in args.compare]
    if any(len(pair) != 2 for pair in pairs):
        sys.exit("expected SIDE:SIDE for every pair")
    verdicts = dict(entry.split(":") for entry in args.verdict)
    sides = sorted({side for pair in pairs for side in pair})

    errors = []
    rows = []
    notes = []
    for run in args.runs:
        traces = {}
        for side in sides:
            result = read_side(args.dir, side, run, errors)
            if result is None:
                continue
            bench, lines = result
            traces[side] = lines
            expected = verdicts.get(side, "pass")
            if expected == "pass" and bench != "BENCH PASS":
                errors.append(f"{run}: {bench} in {side}, expected BENCH PASS")
            if expected == "fail" and not bench.startswith("BENCH FAIL"):
                errors.append(f"{run}: {bench} in {side}, expected a bench failure")

        counts = sorted({len(lines) for lines in traces.values()})
        cells = []
        for first, second in pairs:
            if first not in traces or second not in traces:
                cells.append("-")
                errors.append(f"{run}: {first} and {second} not compared")
                continue
            difference = compare(traces[first], traces[second])
            if difference is None:
                cells.append("same")
                if args.differ:
                    errors.append(f"{run}: {first} and {second} are the same, expected a difference")
                continue
            index, differing = difference
            cells.append(f"{differing} differ")
            if not args.differ:
                errors.append(f"{run}: {first} and {second} differ in {differing} lines")
            notes.append(f"{run}: {first} and {second} differ first at line {index + 1}")
            for side in (first, second):
                lines = traces[side]
                notes.append(f"  {side:<20} {lines[index] if index < len(lines) else '(end of trace)'}")
        rows.append((run, "/".join(str(count) for count in counts) or "-", cells))

    for number, (first, second) in enumerate(pairs, 1):
        print(f"pair {number}: {first} against {second}")
    print(f"{'run':<14} {'lines':>9} " + " ".join(f"{number:>12}" for number in range(1, len(pairs) + 1)))
    for run, lines, cells in rows:
        print(f"{run:<14} {lines:>9} " + " ".join(f"{cell:>12}" for cell in cells))
    for note in notes:
        print(note)

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        sys.exit(1)
    if args.differ:
        print(f"every pair differs in {len(args.runs)} runs, as expected")
    else:
        print(f"port traces the same in every pair of {len(args.runs)} runs")


if __name__ == "__main__":
    main()
