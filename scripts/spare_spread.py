#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys

from check_floorplan import read_lefs, read_settings, unescape

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
REGISTER = re.compile(r"^(SDF|DFF)")


def read_components(path):
    components = {}
    inside = False
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if not inside:
            inside = stripped.startswith("COMPONENTS ")
            continue
        if stripped.startswith("END COMPONENTS"):
            return components
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        match = re.match(r"- (\S+) (\S+).*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement.strip())
        if match:
            components[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
        statement = ""
    raise SystemExit(f"{path}: no COMPONENTS section")


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser(description="Distance from every register to its nearest complete spare group.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--config", required=True, help="flow settings with the group content and control registers")
    parser.add_argument("--limit", type=float, default=20.0, help="um, Manhattan between cell centres")
    parser.add_argument("--out", required=True)
    parser.add_argument("--take-out", metavar="DEF", help="write a copy of the DEF without the group whose loss hurts most")
    args = parser.parse_args()

    settings = read_settings(args.config)
    roles = [cell.split("=")[0] for cell in (settings["SPARE_ROW_1"] + " " + settings["SPARE_ROW_2"]).split()]
    control = settings["SPARE_CONTROL_REGISTERS"].split()
    exclude = settings["SPARE_CONTROL_EXCLUDE"].split()
    sizes = {name: macro["size"] for name, macro in read_lefs(args.lef).items()}
    components = read_components(args.def_path)

    # CELL CENTRES
    groups = {}
    registers = {}
    for name, (master, x, y) in components.items():
        if master not in sizes:
            raise SystemExit(f"{name}: no LEF size for {master}")
        width, height = sizes[master]
        centre = (x / 1000 + width / 2, y / 1000 + height / 2)
        spare = SPARE.match(name)
        if spare:
            groups.setdefault(int(spare.group(1)), {})[spare.group(2)] = centre
        elif REGISTER.match(master):
            registers[name] = centre

    complete = {number: cells for number, cells in groups.items() if sorted(cells) == sorted(roles)}
    incomplete = sorted(set(groups) - set(complete))
    if not complete:
        raise SystemExit(f"{args.def_path}: no complete spare group")
    is_control = {name: any(fnmatch.fnmatchcase(name, p) for p in control)
                  and not any(fnmatch.fnmatchcase(name, p) for p in exclude) for name in registers}
    if not any(is_control.values()):
        raise SystemExit(f"{args.def_path}: no control register matches SPARE_CONTROL_REGISTERS")

    # DISTANCES
    # A group is as far from a register as its furthest cell.
    reach = {}
    for name, (rx, ry) in registers.items():
        reach[name] = sorted((max(abs(cx - rx) + abs(cy - ry) for cx, cy in cells.values()), number)
                             for number, cells in complete.items())[:2]

    def worst_without(number):
        return max(entry[1][0] if entry[0][1] == number else entry[0][0]
                   for name, entry in reach.items() if is_control[name])

    lines = [f"def {args.def_path}",
             f"groups {len(groups)}, complete {len(complete)}, incomplete {' '.join(map(str, incomplete)) or 'none'}",
             f"limit {args.limit:.1f} um (Manhattan, cell centres, furthest cell of the group)"]
    failed = False
    for title, names in (("control", [n for n in registers if is_control[n]]), ("all", list(registers))):
        distances = [reach[n][0][0] for n in names]
        over = sorted((reach[n][0][0], n) for n in names if reach[n][0][0] > args.limit)
        lines.append(f"{title} registers {len(names)}: max {max(distances):.2f} um, "
                     f"95th percentile {percentile(distances, 0.95):.2f} um, {len(over)} over the limit")
        if title == "control":
            failed = bool(over)
            lines += [f"  over: {n} {d:.2f} um" for d, n in over[-20:]]
    worst = max(reach.items(), key=lambda item: item[1][0][0] if is_control[item[0]] else -1)
    lines.append(f"worst control register {worst[0]} {worst[1][0][0]:.2f} um from group {worst[1][0][1]}")
    lines.append("FAIL" if failed else "PASS")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # ONE GROUP TAKEN OUT
    if args.take_out:
        number = max(complete, key=worst_without)
        print(f"taking out group {number}: worst control register then {worst_without(number):.2f} um")
        prefix = f"- spare_{number}_"
        with open(args.take_out, "w") as out:
            for line in open(args.def_path):
                if not line.lstrip().startswith(prefix):
                    out.write(line)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
