#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_pin_order, read_settings  # noqa: E402

WRAPPER_TOP = "pdcch_tx_model_top"
SIDE_LAYERS = {"west": "IO_PLACER_H", "east": "IO_PLACER_H", "south": "IO_PLACER_V", "north": "IO_PLACER_V"}
CLOSED_LAYERS = [f"M{n}" for n in range(1, 7)]
SUPPLY_LAYERS = ("M8", "M9")
EDGE = 0.001


class Checker:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}")

    def finish(self, name):
        print(f"{name}: {len(self.failures)} failures")
        return 1 if self.failures else 0


# CHECK CONSTRAINTS
# The port budgets of the block count from an inner register, which the model lacks, so
# both sides are timed from the clock ports, and each input's reference register is listed
# for the hold check with ideal edges. The reset bounds ignore clock latency, which a model
# arc to the clock can't express, so the resets are timed as inputs of their clock. Case
# analysis on inner pins, which the model doesn't have, is left out on both sides.
def port_sdc(args):
    text = open(args.sdc).read()
    references = {}
    minimum = (r"set_input_delay [-0-9.]+ -clock \[get_clocks \{\w+\}\] -min -add_delay "
               r"-reference_pin \[get_pins \{([^}]*)\}\] \[get_ports \{([^}]*)\}\]")
    for pin, port in re.findall(minimum, text):
        references[port] = pin
    text = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text)
    text = re.sub(r"^set_driving_cell .*\n", "", text, flags=re.M)
    text, inner = re.subn(r"^set_case_analysis \S+ \[get_pins .*\n", "", text, flags=re.M)

    # Equal bounds, as in shift, are written as one command over a list of ports.
    resets = []
    bound = (r"set_max_delay -ignore_clock_latency\\\n\s+-from "
             r"(\[get_ports \{\w+\}\]|\[list (?:\[get_ports \{\w+\}\]\\?\n?\s*)+\]) [0-9.]+\n")

    def leave_out(match):
        resets.extend(re.findall(r"get_ports \{(\w+)\}", match.group(1)))
        return ""

    text = re.sub(bound, leave_out, text)
    held = re.findall(r"^set_case_analysis 1 \[get_ports \{(\w+)\}\]", text, flags=re.M)
    if "reference_pin" in text or not references or not (resets or set(args.resets) <= set(held)):
        print(f"FAIL {args.sdc}: budgets or reset bounds not in the expected form")
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    with open(args.references, "w") as out:
        for port in sorted(references):
            out.write(f"{port}\t{references[port]}\n")
    print(f"{args.out}: reset bounds left out on {' '.join(sorted(resets)) or 'none'}, "
          f"{inner} inner case analysis lines left out, {len(references)} inputs with a reference register")
    return 0


def read_ports(netlist):
    ports = []
    for line in open(netlist):
        if re.match(r"\s*(wire|[A-Za-z_]\w*\s+[\\\w])", line) and not re.match(r"\s*(input|output|module)\b", line):
            break
        match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
        if match:
            ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    return ports


def wrapper(args):
    ports = read_ports(args.netlist)
    if not ports:
        print(f"FAIL {args.netlist}: no ports read")
        return 1
    lines = [f"module {WRAPPER_TOP} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {f'{width} ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {args.cell} u_block ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(ports)} ports")
    return 0


# ABSTRACT
def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = -math.inf
        for y0, y1 in spans:
            if y1 > top:
                covered += y1 - max(y0, top)
                top = y1
        area += covered * (right - left)
    return area


def read_def_outline(path):
    die = None
    tracks = []
    dbu = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            die = [int(n) for n in re.findall(r"-?\d+", line)]
        elif words[0] == "TRACKS" and words[1] == "X" and words[-2] == "M7":
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            tracks += [start + i * step for i in range(count)]
        elif words[0] == "COMPONENTS":
            break
    if dbu is None or die is None:
        return None, []
    return [value / dbu for value in die[:4]], sorted(track / dbu for track in tracks)


def read_layer_width(tech_lef, layer):
    inside = False
    for line in open(tech_lef):
        words = line.split()
        if words[:2] == ["LAYER", layer]:
            inside = True
        elif inside and words[:1] == ["WIDTH"]:
            return float(words[1])
        elif inside and words[:2] == ["END", layer]:
            break
    return None


def expected_stripes(tracks, width, reserved, period):
    stripes = []
    for first in range(0, len(tracks) - reserved + 1, period):
        stripes.append((tracks[first] - width / 2, tracks[first + reserved - 1] + width / 2))
    return stripes


def check_lef(args):
    checker = Checker()
    if not os.path.exists(args.dump):
        checker.fail(f"{args.dump} is missing, so the abstract was not read back")
        return checker.finish("check_views lef")
    settings = read_settings(args.config)
    groups = read_pin_order(args.pins)
    die, tracks = read_def_outline(args.def_file)
    width = read_layer_width(args.tech_lef, "M7")
    if die is None or not tracks or width is None:
        checker.fail(f"no die, M7 tracks or M7 width in {args.def_file} and {args.tech_lef}")
        return checker.finish("check_views lef")

    size = None
    site = None
    pins = {}
    obstructions = {}
    for line in open(args.dump):
        words = line.replace("{", "").replace("}", "").split()
        if not words:
            continue
        if words[0] == "size":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "site":
            site = words[1]
        elif words[0] == "pin":
            pins.setdefault(words[1], []).append((words[2], words[3], words[4], tuple(float(v) for v in words[5:9])))
        elif words[0] == "obs":
            obstructions.setdefault(words[1], []).append(tuple(float(v) for v in words[2:6]))

    # SIZE AND SITE
    width_die, height_die = die[2] - die[0], die[3] - die[1]
    print(f"size {size[0] if size else 'none'} x {size[1] if size else 'none'} um "
          f"(layout die {width_die:g} x {height_die:g} um), site {site}")
    if size is None or abs(size[0] - width_die) > EDGE or abs(size[1] - height_die) > EDGE:
        checker.fail("the abstract's size is not the layout's die")
    if site in (None, "none"):
        checker.fail("the abstract names no site")

    # SIGNAL PINS
    listed = set()
    for side, start, end, names in groups:
        layers = settings[SIDE_LAYERS[side]].split()
        positions = []
        for name in names:
            listed.add(name)
            shapes = pins.get(name)
            if not shapes:
                checker.fail(f"pin {name} is missing")
                continue
            x0, y0, x1, y1 = shapes[0][3]
            on_side = {"west": abs(x0) < EDGE, "east": abs(x1 - size[0]) < EDGE,
                       "south": abs(y0) < EDGE, "north": abs(y1 - size[1]) < EDGE}[side]
            if not on_side:
                checker.fail(f"pin {name} is not on the {side} edge")
            if any(shape[2] not in layers for shape in shapes):
                checker.fail(f"pin {name} is on {shapes[0][2]}, not on {' or '.join(layers)}")
            along = (y0 + y1) / 2 / size[1] if side in ("west", "east") else (x0 + x1) / 2 / size[0]
            if not start - 0.005 <= along <= end + 0.005:
                checker.fail(f"pin {name} lies at {along:.3f} of the {side} edge, outside {start} to {end}")
            positions.append((along, name))
        steps = [b[0] - a[0] for a, b in zip(positions, positions[1:])]
        if steps and not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            checker.fail(f"the pins from {names[0]} to {names[-1]} on the {side} edge are not in the pin order")
        print(f"{side} {start} to {end}: {len(positions)} of {len(names)} pins on {' '.join(layers)}")
    for name, shapes in pins.items():
        if shapes[0][1] == "SIGNAL" and name not in listed:
            checker.fail(f"pin {name} has no place in the pin order")

    # SUPPLY PINS
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = pins.get(name, [])
        layers = sorted({shape[2] for shape in shapes})
        print(f"{name}: {len(shapes)} shapes on {' '.join(layers) or 'no layer'}")
        if not shapes or any(shape[1] != use for shape in shapes) or layers != list(SUPPLY_LAYERS):
            checker.fail(f"{name} is not a {use} pin on the {' and '.join(SUPPLY_LAYERS)} straps")

    # OBSTRUCTIONS
    die_area = size[0] * size[1]
    for layer in CLOSED_LAYERS:
        covered = union_area(obstructions.get(layer, []))
        if abs(covered - die_area) > 1e-3:
            checker.fail(f"{layer} is closed over {100 * covered / die_area:.2f}% of the die, not all of it")
    for layer in SUPPLY_LAYERS:
        if obstructions.get(layer):
            checker.fail(f"{layer} has {len(obstructions[layer])} obstructions beside the supply pins")

    reserved = int(settings["M7_RESERVED_TRACKS"])
    period = int(settings["M7_RESERVE_PERIOD"])
    stripes = expected_stripes(tracks, width, reserved, period)
    m7 = obstructions.get("M7", [])
    closed = [(sx0, sx1) for sx0, sx1 in stripes
              if any(r[0] < sx1 - EDGE and r[2] > sx0 + EDGE and r[1] < size[1] and r[3] > 0 for r in m7)]
    open_area = sum(sx1 - sx0 for sx0, sx1 in stripes) * size[1]
    covered = union_area(m7)
    print(f"M7: {len(stripes)} stripes of {reserved} tracks every {period} expected, {len(stripes) - len(closed)} open, "
          f"{100 * covered / die_area:.2f}% of the die closed")
    for sx0, sx1 in closed[:5]:
        checker.fail(f"M7 stripe {sx0:.3f} to {sx1:.3f} um is closed")
    if len(closed) > 5:
        checker.fail(f"{len(closed) - 5} more M7 stripes are closed")
    if abs(covered - (die_area - open_area)) > 1e-3 and not closed:
        checker.fail(f"M7 is closed over {covered:.1f} um2, not the {die_area - open_area:.1f} um2 outside the stripes")
    return checker.finish("check_views lef")


# TIMING
def read_table(path):
    table = {}
    for line in open(path):
        words = line.replace("{", "").replace("}", "").split()
        if len(words) == 4:
            table[words[0]] = (words[1], words[2], words[3])
    return table


def slack(text):
    return math.inf if text.upper() in ("INF", "1E+30") else float(text)


def read_model(path):
    text = open(path).read()
    clocks = re.findall(r'pin\("?([\w\[\]]+)"?\)\s*\{\s*direction : input;\s*clock : true;', text)
    figures = {}
    for key in ("area", "cell_leakage_power"):
        match = re.search(rf"\b{key} : ([-0-9.eE]+);", text)
        figures[key] = float(match.group(1)) if match else None
    return clocks, figures


def check_timing(args):
    checker = Checker()
    print(f"{'mode':8} {'corner':6} {'ports':>5}  {'largest setup difference':34} {'largest hold difference':34}")
    for corner in args.corners:
        where = f"{args.mode} {corner}"
        paths = {side: os.path.join(args.dir, f"ports_{side}_{args.mode}_{corner}.txt") for side in ("flat", "model")}
        library = args.lib_pattern.replace("CORNER", corner)
        missing = [path for path in list(paths.values()) + [library] if not os.path.exists(path)]
        if missing:
            checker.fail(f"{where}: {' '.join(missing)} missing")
            continue

        clocks, figures = read_model(library)
        if sorted(clocks) != sorted(args.clocks):
            checker.fail(f"{where}: the model's clocks are {' '.join(clocks) or 'none'}, not {' '.join(args.clocks)}")
        for key, value in figures.items():
            if value is None or value <= 0:
                checker.fail(f"{where}: the model has no {key}")

        flat = read_table(paths["flat"])
        model = read_table(paths["model"])
        if not flat or set(flat) != set(model):
            checker.fail(f"{where}: the ports differ between flat timing ({len(flat)}) and the model ({len(model)})")

        # Ports that the mode must time
        for group in args.timed:
            members = [name for name in model if name.split("[")[0] == group]
            if not members:
                checker.fail(f"{where}: no port {group} in the model's table")
            for name in members:
                if any(math.isinf(slack(value)) for value in model[name][1:] + flat.get(name, ("", "INF", "INF"))[1:]):
                    checker.fail(f"{where}: {name} is not timed for setup and hold")

        worst = {0: (0.0, None), 1: (0.0, None)}
        compared = 0
        for name in sorted(set(flat) & set(model)):
            if name in args.clocks:
                continue
            compared += 1
            for index, label in ((1, "setup"), (2, "hold")):
                expected = slack(flat[name][index])
                found = slack(model[name][index])
                if math.isinf(expected) or math.isinf(found):
                    if expected != found:
                        checker.fail(f"{where}: {name} {label} slack {expected} in flat timing, {found} with the model")
                    continue
                difference = found - expected
                if abs(difference) > abs(worst[index - 1][0]):
                    worst[index - 1] = (difference, name)
                if abs(difference) > args.tolerance:
                    checker.fail(f"{where}: {name} {label} slack {expected:.2f} ps in flat timing, "
                                 f"{found:.2f} ps with the model")
        setup, hold = worst[0], worst[1]
        print(f"{args.mode:8} {corner:6} {compared:5}  {setup[0]:+6.2f} ps at {str(setup[1]):24} "
              f"{hold[0]:+6.2f} ps at {str(hold[1]):24}")
        if None not in figures.values():
            print(f"{'':15} model area {figures['area']:.1f} um2, leakage {figures['cell_leakage_power'] / 1e6:.1f} uW")
    print(f"tolerance {args.tolerance} ps on every setup and hold slack of {len(args.corners)} corners in {args.mode}")
    return checker.finish(f"check_views timing {args.mode}")


# INPUT HOLD WITH IDEAL EDGES
# The model is timed from the clock port, so an input's hold slack with an ideal edge at
# its reference register is the model's slack plus that register's early clock arrival.
def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}: unreadable line {line!r}")
        arrivals[fields[0]] = (fields[1], float(fields[2]))
    return arrivals


def check_port_hold(args):
    checker = Checker()
    print(f"{'mode':8} {'corner':6} {'inputs':>6}  worst input hold with an ideal edge")
    for mode in args.modes:
        for corner in args.corners:
            where = f"{mode} {corner}"
            paths = [os.path.join(args.dir, f"ports_model_{mode}_{corner}.txt"),
                     os.path.join(args.dir, f"arrivals_{mode}_{corner}.txt")]
            missing = [path for path in paths if not os.path.exists(path)]
            if missing:
                checker.fail(f"{where}: {' '.join(missing)} missing")
                continue
            model = read_table(paths[0])
            arrivals = read_arrivals(paths[1])
            worst = (math.inf, None)
            checked = 0
            for name, (direction, _, hold) in sorted(model.items()):
                if direction != "input" or name in args.clocks or math.isinf(slack(hold)):
                    continue
                if name not in arrivals:
                    checker.fail(f"{where}: {name} has a hold arc but no reference register")
                    continue
                checked += 1
                ideal = slack(hold) + arrivals[name][1]
                if ideal < worst[0]:
                    worst = (ideal, name)
                if ideal < args.floor:
                    checker.fail(f"{where}: {name} hold slack {ideal:.2f} ps with an ideal edge in the model, "
                                 f"below {args.floor:g} ps")
            if checked == 0:
                checker.fail(f"{where}: no input with a hold arc in the model")
                continue
            print(f"{mode:8} {corner:6} {checked:6}  {worst[0]:+7.2f} ps at {worst[1]}")
    print(f"floor {args.floor:g} ps on the hold slack of every input with a hold arc, ideal input edges")
    return checker.finish("check_views port-hold")


# FLAT READING
def read_reading(path):
    ports = {}
    paths = {}
    registers = None
    for line in open(path):
        words = line.replace("{", "").replace("}", "").split()
        if not words:
            continue
        if words[0] == "port" and len(words) == 4:
            ports[words[1]] = (words[2], words[3])
        elif words[0] == "registers" and len(words) == 4:
            registers = (int(words[1]), int(words[3]))
        elif words[0] == "path" and len(words) == 5:
            key = (words[1], words[2], words[3])
            paths[key] = min(float(words[4]), paths.get(key, math.inf))
        else:
            raise ValueError(f"{path}: unreadable line {line!r}")
    return ports, paths, registers


def check_flat_reading(args):
    checker = Checker()
    ports, paths, registers = read_reading(args.reading)
    if not ports or not paths or registers is None:
        checker.fail(f"{args.reading} holds no ports, no paths or no register count")
        return checker.finish("check_views flat-reading")
    for group in args.timed:
        members = [name for name in ports if name.split("[")[0] == group]
        untimed = [name for name in members if ports[name][1] != "timed"]
        print(f"{group}: {len(untimed)} of {len(members)} untimed")
        if not members:
            checker.fail(f"no port {group} in {args.reading}")
        for name in untimed:
            checker.fail(f"{name} is untimed")
    others = sorted(name for name, (_, state) in ports.items()
                    if state == "untimed" and name.split("[")[0] not in args.timed)
    print(f"other ports untimed: {' '.join(others) or 'none'}")
    print(f"registers: {registers[1]} of {registers[0]} without a rising clock edge")
    if registers[1]:
        checker.fail(f"{registers[1]} registers have no rising clock edge")

    # Every path that both readings time, by its start and end, must keep its slack.
    if args.before:
        _, old_paths, _ = read_reading(args.before)
        compared = sorted((abs(paths[key] - old), key, old, paths[key])
                          for key, old in old_paths.items() if key in paths)
        moved = [item for item in compared if item[0] > args.tolerance]
        for _, (side, start, end), old, new in moved:
            checker.fail(f"{side} path {start} to {end}: slack {old:.3f} ps before, {new:.3f} ps after")
        print(f"{len(old_paths)} paths in {args.before}, {len(paths)} in {args.reading}, "
              f"{len(compared)} in both compared, {len(moved)} moved by more than {args.tolerance:g} ps")
        if len(compared) < len(old_paths) // 2:
            checker.fail(f"only {len(compared)} of {len(old_paths)} earlier paths found again")
        for _, (side, start, end), old, new in compared[:: max(1, len(compared) // 6)][:6]:
            print(f"  {side} {start} to {end}: {old:.3f} ps before, {new:.3f} ps after")
    return checker.finish("check_views flat-reading")


# DAMAGED COPIES
def damage(args):
    if args.lef:
        source, target = args.lef
        text = open(source).read()
        text, closed = re.subn(r"(\n\s+LAYER M7 ;\n)", r"\1     RECT  0 0 10 120.15 ;\n", text, count=1)
        text, moved = re.subn(rf"(PIN {re.escape(args.pin)}\n(?:.*\n){{1,4}}?\s+LAYER )M\d+", r"\1M3", text, count=1)
        open(target, "w").write(text)
        print(f"{target}: M7 closed over the first stripes ({closed}), {args.pin} moved to M3 ({moved})")
        if not closed or not moved:
            return 1
    if args.lib:
        source, target = args.lib
        text = open(source).read()
        start = text.find(f'pin("{args.pin}")')
        if start < 0:
            print(f"FAIL {source} has no pin {args.pin}")
            return 1
        following = re.compile(r"\n\s*(?:pin|bus)\(").search(text, start + 1)
        end = following.start() if following else len(text)

        # The pin's signal comes later by the amount: its delays and setup times grow, and
        # its hold times shrink.
        groups = text[start:end].split("timing() {")
        moved = 0
        for index, group in enumerate(groups[1:], 1):
            kind = re.search(r"timing_type : (\w+);", group)
            kind = kind.group(1) if kind else ""
            if kind.startswith(("setup", "hold")):
                tables = "(?:rise|fall)_constraint"
                delta = args.add if kind.startswith("setup") else -args.add
            elif kind in ("rising_edge", "falling_edge", "combinational"):
                tables, delta = "cell_(?:rise|fall)", args.add
            else:
                continue

            def shifted(match):
                numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + delta:g}",
                                 match.group(2))
                return match.group(1) + numbers

            groups[index], count = re.subn(rf"({tables}\(\w+\) \{{\s*values\()([^;]*)", shifted, group)
            moved += count > 0
        if not moved:
            print(f"FAIL {source}: pin {args.pin} has no delay or constraint table")
            return 1
        open(target, "w").write(text[:start] + "timing() {".join(groups) + text[end:])
        print(f"{target}: {args.pin} {args.add:+g} ps later in {moved} timing groups")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed block.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("port-sdc", help="constraints that both the model and the netlist can take")
    command.add_argument("--sdc", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--references", required=True, help="list of inputs and their reference register pins")
    command.add_argument("--resets", nargs="*", default=["rst_n", "rd_rst_n", "presetn"],
                         help="reset ports that, without a bound, must be held inactive")

    command = commands.add_parser("wrapper", help="a top with the model as its only cell")
    command.add_argument("--netlist", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("lef", help="the abstract read back")
    command.add_argument("--dump", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--config", required=True)
    command.add_argument("--pins", required=True)
    command.add_argument("--tech-lef", required=True)

    command = commands.add_parser("timing", help="the models against flat timing")
    command.add_argument("--mode", required=True)
    command.add_argument("--dir", required=True, help="folder of the tables ports_SIDE_MODE_CORNER.txt")
    command.add_argument("--lib-pattern", required=True, help="model path with CORNER in place of the corner")
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--clocks", nargs="+", required=True)
    command.add_argument("--tolerance", type=float, required=True, help="ps")
    command.add_argument("--timed", nargs="*", default=[], help="port names (buses without index) that must be timed")

    command = commands.add_parser("port-hold", help="input hold of the models with ideal edges")
    command.add_argument("--dir", required=True, help="folder of ports_model_MODE_CORNER.txt and arrivals_MODE_CORNER.txt")
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--clocks", nargs="+", required=True)
    command.add_argument("--floor", type=float, required=True, help="ps")

    command = commands.add_parser("flat-reading", help="flat timing of the routed block in another timer")
    command.add_argument("--reading", required=True)
    command.add_argument("--timed", nargs="+", required=True, help="port names (buses without index) that must be timed")
    command.add_argument("--before", help="an earlier reading whose timed slacks must not move")
    command.add_argument("--tolerance", type=float, default=0.01, help="ps")

    command = commands.add_parser("damage", help="damaged copies that the check must reject")
    command.add_argument("--lef", nargs=2, metavar=("IN", "OUT"))
    command.add_argument("--lib", nargs=2, metavar=("IN", "OUT"))
    command.add_argument("--pin", required=True)
    command.add_argument("--add", type=float, default=30.0, help="ps by which the pin's signal comes later")

    args = parser.parse_args()
    return {"port-sdc": port_sdc, "wrapper": wrapper, "lef": check_lef, "timing": check_timing,
            "port-hold": check_port_hold, "flat-reading": check_flat_reading, "damage": damage}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
