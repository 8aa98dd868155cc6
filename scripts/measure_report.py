#!/usr/bin/env python3
import argparse
import statistics
import sys
from pathlib import Path


class MeasureError(Exception):
    pass


def read_utilization(path):
    core = None
    cells = {}
    database = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "database" and len(fields) == 2:
            database = fields[1]
        elif fields[0] == "core" and len(fields) == 4:
            core = tuple(float(value) for value in fields[1:])
        elif fields[0] == "cells" and len(fields) == 4:
            cells[fields[1]] = (int(fields[2]), float(fields[3]))
        else:
            raise MeasureError(f"{path}:{number}: line not understood: {line}")
    if core is None or core[2] <= 0:
        raise MeasureError(f"{path}: no core area")
    for kind in ("logic", "physical", "macro"):
        if kind not in cells:
            raise MeasureError(f"{path}: no {kind} cell line")
    return database, core, cells


def read_timing(path):
    timing = {"latency": {}, "paths": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key in ("database", "corner") and len(fields) == 2:
            timing[key] = fields[1]
        elif key == "parasitics" and len(fields) >= 2:
            timing[key] = " ".join(fields[1:])
        elif key == "latency" and len(fields) == 5:
            clock, register, early, late = fields[1], fields[2], float(fields[3]), float(fields[4])
            timing["latency"].setdefault(clock, {})[register] = (early, late)
        elif key == "port_path" and len(fields) == 7:
            group, direction = fields[1], fields[2]
            timing["paths"][(group, direction)] = (float(fields[3]), float(fields[4]), fields[5], fields[6])
        else:
            raise MeasureError(f"{path}:{number}: line not understood: {line}")
    for key in ("database", "corner", "parasitics"):
        if key not in timing:
            raise MeasureError(f"{path}: no {key} line")
    return timing


def clock_row(latencies):
    middle = [(early + late) / 2 for early, late in latencies.values()]
    return {
        "registers": len(middle),
        "min": min(middle),
        "mean": statistics.fmean(middle),
        "max": max(middle),
        "skew": max(middle) - min(middle),
        "early": min(early for early, _ in latencies.values()),
        "late": max(late for _, late in latencies.values()),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--utilization", required=True)
    parser.add_argument("--timing", action="append", default=[])
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "rd_clk", "pclk"])
    parser.add_argument("--groups", nargs="+", default=["dci", "map", "apb"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        database, core, cells = read_utilization(args.utilization)
        timings = {}
        for path in args.timing:
            timing = read_timing(path)
            timings[timing["corner"]] = timing

        for corner in args.corners:
            if corner not in timings:
                raise MeasureError(f"no timing file for the {corner} corner")
            timing = timings[corner]
            for clock in args.clocks:
                if not timing["latency"].get(clock):
                    raise MeasureError(f"no port register of {clock} at the {corner} corner")
            for group in args.groups:
                for direction in ("input", "output"):
                    if (group, direction) not in timing["paths"]:
                        raise MeasureError(f"no {group}_ {direction} path at the {corner} corner")
    except (MeasureError, OSError, ValueError) as error:
        print(f"measure_report: {error}", file=sys.stderr)
        return 1

    lines = [f"Measured on {database}", ""]

    # UTILIZATION
    width, height, core_area = core
    logic = cells["logic"][1]
    physical = cells["physical"][1]
    macro = cells["macro"][1]
    lines += [
        f"Core {width:.3f} x {height:.3f} um, {core_area:.1f} um2",
        "",
        f"{'cells':<34}{'count':>9}{'um2':>12}",
        f"{'logic (standard cells, ties)':<34}{cells['logic'][0]:>9}{logic:>12.1f}",
        f"{'physical-only (taps, fillers)':<34}{cells['physical'][0]:>9}{physical:>12.1f}",
        f"{'macros':<34}{cells['macro'][0]:>9}{macro:>12.1f}",
        "",
        f"Utilization without physical-only cells: {100 * (logic + macro) / core_area:.2f}%",
        f"Utilization with physical-only cells:    {100 * (logic + physical + macro) / core_area:.2f}%",
        f"Standard cells over the core less macros: {100 * logic / (core_area - macro):.2f}%",
        "",
    ]

    # CLOCKS AT THE PORT REGISTERS
    lines += [
        "Clock insertion delay at the port registers (ps), midway between early and late arrival,",
        "from the clock edge at the SDC's driving cell of the clock port, as the port budgets count it;",
        "early and late are the extremes with the derates of the SDC",
        "",
        f"{'clock':<8}{'corner':<9}{'registers':>10}{'min':>9}{'mean':>9}{'max':>9}{'skew':>8}"
        f"{'early':>9}{'late':>9}",
    ]
    for clock in args.clocks:
        for corner in args.corners:
            row = clock_row(timings[corner]["latency"][clock])
            lines.append(
                f"{clock:<8}{corner:<9}{row['registers']:>10}{row['min']:>9.1f}{row['mean']:>9.1f}"
                f"{row['max']:>9.1f}{row['skew']:>8.1f}{row['early']:>9.1f}{row['late']:>9.1f}"
            )
    lines.append("")

    # PORT PATHS
    lines += [
        "Longest path inside the block (ps): port to register data pin, or register clock pin to port",
        "",
        f"{'group':<7}{'direction':<10}{'corner':<9}{'delay':>8}{'slack':>10}  path",
    ]
    for group in args.groups:
        for direction in ("input", "output"):
            for corner in args.corners:
                delay, slack, start, end = timings[corner]["paths"][(group, direction)]
                lines.append(f"{group + '_':<7}{direction:<10}{corner:<9}{delay:>8.1f}{slack:>10.1f}  {start} -> {end}")
    lines.append("")

    lines.append("Parasitics")
    for corner in args.corners:
        lines.append(f"  {corner}: {timings[corner]['parasitics']}")

    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
