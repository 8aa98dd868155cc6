#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys

from check_floorplan import read_lefs, read_settings, unescape

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
REGISTER = re.compile(r"^(SDF|DFF)")
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
FLOP_KEPT_PINS = ("CLK", "SE", "SI")  # the tree's and the chain's, never tied low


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


def read_connections(path):
    pins = {}
    inside = False
    statement = None
    for line in open(path):
        stripped = line.strip()
        if not inside:
            inside = stripped.startswith("NETS ")
            continue
        if stripped.startswith("END NETS"):
            return pins
        if statement is None:
            if not stripped.startswith("- "):
                raise SystemExit(f"{path}: NETS: cannot read line '{stripped[:80]}'")
            statement = ""
        if statement is not False:
            statement += " " + stripped
            # Connections end where the first attribute or wiring starts.
            head = re.split(r" \+ (?!SYNTHESIZED)", statement, maxsplit=1)
            if len(head) > 1 or stripped.endswith(";"):
                words = head[0].split()
                net = unescape(words[1])
                for component, pin in CONNECTION.findall(head[0]):
                    pins[(unescape(component), pin)] = net
                statement = False
        if stripped.endswith(";"):
            statement = None
    raise SystemExit(f"{path}: no NETS section")


def spare_use(groups, masters, macros, pins):
    loads = {}
    for (component, pin), net in pins.items():
        loads.setdefault(net, []).append((component, pin))

    # Scan hops can hold buffers, so a flop output counts as the chain's while every path from
    # it through single-input cells ends at scan inputs or ports.
    def off_chain(net, driver, depth=0):
        found = []
        for component, pin in loads[net]:
            if (component, pin) == driver or pin == "SI" or component == "PIN":
                continue
            directions = macros[masters[component]]["pins"] if component in masters else {}
            inputs = [name for name, direction in directions.items() if direction == "INPUT"]
            outputs = [name for name, direction in directions.items() if direction == "OUTPUT"]
            if depth < 8 and inputs == [pin] and len(outputs) == 1 and (component, outputs[0]) in pins:
                if not off_chain(pins[(component, outputs[0])], (component, outputs[0]), depth + 1):
                    continue
            found.append((component, pin))
        return found

    used = {}
    for number, cells in groups.items():
        for role in cells:
            name = f"spare_{number}_{role}"
            reasons = []
            for pin, direction in sorted(macros[masters[name]]["pins"].items()):
                net = pins.get((name, pin))
                if direction == "INPUT" and not (role == "flop" and pin in FLOP_KEPT_PINS):
                    if net is None:
                        reasons.append(f"input {pin} open")
                    elif net != f"spare_{number}_low":
                        reasons.append(f"input {pin} on {net}")
                elif direction == "OUTPUT" and net is not None:
                    driven = [(component, load) for component, load in loads[net] if component != name]
                    if role == "flop":
                        driven = off_chain(net, (name, pin))
                    if role == "tielo":
                        driven = [(component, load) for component, load in driven
                                  if not component.startswith(f"spare_{number}_")]
                    if driven:
                        names = ", ".join(f"{component} {load}" for component, load in sorted(driven)[:3])
                        more = f" and {len(driven) - 3} more" if len(driven) > 3 else ""
                        reasons.append(f"output {pin} on {net} drives {names}{more}")
            if reasons:
                used.setdefault(number, {})[name] = reasons
    return used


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
    parser.add_argument("--use", action="store_true",
                        help="report the spare cells that a change has used and fail nothing")
    args = parser.parse_args()

    settings = read_settings(args.config)
    roles = [cell.split("=")[0] for cell in (settings["SPARE_ROW_1"] + " " + settings["SPARE_ROW_2"]).split()]
    control = settings["SPARE_CONTROL_REGISTERS"].split()
    exclude = settings["SPARE_CONTROL_EXCLUDE"].split()
    macros = read_lefs(args.lef)
    sizes = {name: macro["size"] for name, macro in macros.items()}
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
    is_control = {name: any(fnmatch.fnmatchcase(name, p) for p in control)
                  and not any(fnmatch.fnmatchcase(name, p) for p in exclude) for name in registers}
    if not any(is_control.values()):
        raise SystemExit(f"{args.def_path}: no control register matches SPARE_CONTROL_REGISTERS")
    if args.use:
        centres = {}
        for name, (master, x, y) in components.items():
            width, height = sizes[master]
            centres[name] = (x / 1000 + width / 2, y / 1000 + height / 2)
        pins = read_connections(args.def_path)
        report_use(args, groups, complete, registers, is_control, components, centres, pins,
                   spare_use(groups, {name: master for name, (master, _, _) in components.items()}, macros, pins))
        return
    if not complete:
        raise SystemExit(f"{args.def_path}: no complete spare group")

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


# SPARE USE
# A group counts as complete only while every cell is in place and unused. Registers left
# beyond the limit are listed for the next change, and nothing fails.
def report_use(args, groups, complete, registers, is_control, components, centres, pins, used):
    members = {}
    for (component, pin), net in pins.items():
        members.setdefault(net, set()).add(component)
    unused = {number: cells for number, cells in complete.items() if number not in used}
    lines = [f"def {args.def_path}",
             f"groups {len(groups)}, complete and unused {len(unused)}, with used cells {len(used)}, "
             f"with missing cells {len(set(groups) - set(complete))}",
             "used cells"]
    for number in sorted(used):
        for name in sorted(used[number]):
            master, x, y = components[name]
            lines.append(f"  group {number} {name} {master} at ({x / 1000:.3f}, {y / 1000:.3f}) um: "
                         f"{', '.join(used[number][name])}")
            # Distance to every other cell on its nets, tie nets left out.
            cx, cy = centres[name]
            joined = {}
            for net in {net for (component, _), net in pins.items() if component == name}:
                if net.startswith("spare_") and net.endswith("_low"):
                    continue
                for other in members[net] - {name, "PIN"}:
                    ox, oy = centres[other]
                    joined[other] = abs(ox - cx) + abs(oy - cy)
            if joined:
                far = max(joined, key=joined.get)
                lines.append(f"    joins {len(joined)} cells, furthest {far} at {joined[far]:.2f} um")
    if not used:
        lines.append("  none")
    lines.append(f"groups no longer complete: {' '.join(map(str, sorted(set(groups) - set(unused)))) or 'none'}")
    lines.append(f"limit {args.limit:.1f} um (Manhattan, cell centres, furthest cell of the group)")

    nearest = {}
    for name in registers:
        if not is_control[name]:
            continue
        rx, ry = registers[name]
        nearest[name] = min(((max(abs(cx - rx) + abs(cy - ry) for cx, cy in cells.values()), number)
                             for number, cells in unused.items()), default=(math.inf, None))
    over = sorted(((distance, name, number) for name, (distance, number) in nearest.items()
                   if distance > args.limit), reverse=True)
    distances = [distance for distance, _ in nearest.values()]
    lines.append(f"control registers {len(nearest)}: max {max(distances):.2f} um, "
                 f"95th percentile {percentile(distances, 0.95):.2f} um, "
                 f"{len(over)} beyond the limit of a complete unused group")
    lines += [f"  beyond: {name} {distance:.2f} um from group {number}" for distance, name, number in over]
    lines.append("REPORT (fails nothing)")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
