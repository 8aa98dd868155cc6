#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and "$" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(folder):
    macros = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        name = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "CLASS":
                macros[name].setdefault("class", " ".join(words[1:]).rstrip(" ;"))
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_pin_order(path):
    groups = []
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        side, start, end, *pins = line.split()
        names = []
        for pin in pins:
            bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", pin)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                names += [f"{bus.group(1)}[{i}]" for i in range(first, last + step, step)]
            else:
                names.append(pin)
        groups.append((side, float(start), float(end), names))
    return groups


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "tracks": {}, "nets": {}}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            words = stripped.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "TRACKS":
                design["tracks"].setdefault((words[-2], words[1]), []).append((int(words[2]), int(words[4]), int(words[6])))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        body, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)(.*);", body)
            name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
            design["components"][name] = {
                "master": master,
                "location": (int(place.group(2)), int(place.group(3))) if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(h) for h in halo.groups()) if halo else None,
            }
        elif section == "PINS":
            name = unescape(re.match(r"- (\S+)", body).group(1))
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
            special = "+ SPECIAL" in body
            direction = re.search(r"\+ DIRECTION (\w+)", body)
            design["pins"][name] = {
                "direction": direction.group(1) if direction else None,
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(2)), int(place.group(3))) if place else None,
                "special": special,
            }
        elif section == "BLOCKAGES":
            match = re.match(r"- LAYER (\w+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            if match:
                design["blockages"].append((match.group(1),) + tuple(int(n) for n in match.groups()[1:]))
        elif section == "NETS":
            name = unescape(re.match(r"- (\S+)", body).group(1))
            connections = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])]
            layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", body))
            design["nets"][name] = {"connections": connections, "layers": layers}
    return design


class Checker:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)


def check_utilization(design, macros, settings, checker):
    dbu = design["dbu"]
    core_x0, core_y0, core_x1, core_y1 = design["core"]
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / dbu / dbu
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = macros[master]["size"]
        area += width * height
    utilization = 100.0 * area / core_area
    target = float(settings["FLOORPLAN_UTILIZATION"])
    spread = float(settings["FLOORPLAN_UTILIZATION_SPREAD"])
    print(f"utilization {utilization:.1f}% (target {target:.0f}%, placement may add up to {spread:.0f} points)")
    if not target - 1.0 <= utilization <= target + spread:
        checker.fail(f"utilization {utilization:.1f}% is off the target {target:.0f}%")
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    for name, box in (("die", design["die"]), ("core", design["core"])):
        built = [round(value / dbu, 3) for value in box]
        wanted = [round(float(value), 3) for value in settings[f"{name.upper()}_AREA"].split()]
        print(f"{name} {' '.join(f'{value:.3f}' for value in built)} (fixed outline {' '.join(f'{value:.3f}' for value in wanted)})")
        if built != wanted:
            checker.fail(f"{name} is not the fixed outline")
    if abs(aspect - float(settings["FLOORPLAN_ASPECT"])) > 0.01:
        checker.fail(f"die aspect {aspect:.3f}:1 is not {settings['FLOORPLAN_ASPECT']}:1")


def check_macros(design, macros, settings, checker):
    dbu = design["dbu"]
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    core_x0, core_y0, core_x1, core_y1 = design["core"]
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] not in ("fakeregfile_128x64", "fakeram7_128x64"):
            continue
        width, height = macros[component["master"]]["size"]
        if DEF_ORIENT[component["orient"]] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        x, y = component["location"]
        boxes[name] = (x, y, x + round(width * dbu), y + round(height * dbu))
        if component["halo"] is None or min(component["halo"]) < halo:
            checker.fail(f"macro {name} has no halo of {settings['MACRO_HALO']} um")

    for name, (x0, y0, x1, y1) in boxes.items():
        keep_out = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        for row_x, row_y, count, step in design["rows"]:
            row = (row_x, row_y, row_x + count * step, row_y + 1)
            if row[0] < keep_out[2] and keep_out[0] < row[2] and row[1] < keep_out[3] and keep_out[1] < row[3]:
                checker.fail(f"a row at y {row_y / dbu:.3f} um enters the keep-out of {name}")
                break

    banks = sorted((box[0], name) for name, box in boxes.items()
                   if design["components"][name]["master"] == "fakeregfile_128x64")
    columns = sorted({x for x, name in banks})
    expected = settings["BANK_ORIENTATIONS"].split()
    if len(banks) != 8 or len(columns) != len(expected):
        checker.fail(f"{len(banks)} grid banks in {len(columns)} columns, expected 8 in {len(expected)}")
    else:
        for x, name in banks:
            orient = DEF_ORIENT[design["components"][name]["orient"]]
            if orient != expected[columns.index(x)]:
                checker.fail(f"grid bank {name} is {orient}, expected {expected[columns.index(x)]}")
        east = max(boxes[name][2] for x, name in banks)
        if core_x1 - east > 0.1 * dbu:
            checker.fail(f"grid banks end {(core_x1 - east) / dbu:.2f} um short of the east core edge")

    tables = [name for name in boxes if design["components"][name]["master"] == "fakeram7_128x64"]
    if len(tables) != 1:
        checker.fail(f"{len(tables)} tables, expected one")
    for name in tables:
        orient = DEF_ORIENT[design["components"][name]["orient"]]
        if orient != settings["TABLE_ORIENTATION"]:
            checker.fail(f"table {name} is {orient}, expected {settings['TABLE_ORIENTATION']}")
        x0, y0, x1, y1 = boxes[name]
        if core_y1 - y1 > 0.1 * dbu:
            checker.fail(f"table {name} ends {(core_y1 - y1) / dbu:.2f} um short of the north core edge")
        if x1 > core_x0 + (core_x1 - core_x0) / 3 + 0.1 * dbu:
            checker.fail(f"table {name} reaches past the west third")


def check_pins(design, groups, checker):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    listed = set()
    for side, start, end, names in groups:
        for name in names:
            listed.add(name)
            pin = design["pins"].get(name)
            if pin is None or pin["location"] is None:
                checker.fail(f"pin {name} is missing or not placed")
                continue
            x, y = pin["location"]
            if side in ("west", "east"):
                on_side = abs(x - (die_x0 if side == "west" else die_x1)) < abs(die_x1 - die_x0) / 100
                fraction = (y - die_y0) / (die_y1 - die_y0)
            else:
                on_side = abs(y - (die_y0 if side == "south" else die_y1)) < abs(die_y1 - die_y0) / 100
                fraction = (x - die_x0) / (die_x1 - die_x0)
            if not on_side:
                checker.fail(f"pin {name} is not on the {side} edge")
            elif not start - 0.005 <= fraction <= end + 0.005:
                checker.fail(f"pin {name} lies at {fraction:.3f} of the {side} edge, outside {start} to {end}")
    for name, pin in design["pins"].items():
        if not pin["special"] and name not in listed:
            checker.fail(f"pin {name} has no side in the pin order")


def check_layers(design, settings, checker):
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        if settings.get(key) not in SIGNAL_LAYERS:
            checker.fail(f"{key} = {settings.get(key)} is outside M1 to M7")
    for name, pin in design["pins"].items():
        if not pin["special"] and pin["layer"] not in SIGNAL_LAYERS:
            checker.fail(f"pin {name} is on {pin['layer']}, outside M1 to M7")
    for name, net in design["nets"].items():
        outside = net["layers"] - SIGNAL_LAYERS
        if outside:
            checker.fail(f"net {name} is routed on {' '.join(sorted(outside))}")


def check_m7(design, settings, checker):
    tracks = []
    for start, count, step in design["tracks"].get(("M7", "X"), []):
        tracks += [start + i * step for i in range(count)]
    tracks.sort()
    if not tracks:
        checker.fail("no M7 tracks")
        return
    half_width = 16
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    stripes = sorted((b[1], b[3]) for b in design["blockages"]
                     if b[0] == "M7" and b[2] <= die_y0 and b[4] >= die_y1)
    blocked = []
    for index, x in enumerate(tracks):
        if any(x0 < x + half_width and x - half_width < x1 for x0, x1 in stripes):
            blocked.append(index)
    share = len(blocked) / len(tracks)
    print(f"M7 reservation: {len(blocked)} of {len(tracks)} tracks ({100 * share:.1f}%) in {len(stripes)} stripes")
    if abs(share - 1 / 3) > 0.02:
        checker.fail(f"M7 reservation covers {100 * share:.1f}% of the tracks, not a third")
    starts = [i for i in blocked if i - 1 not in blocked]
    periods = {b - a for a, b in zip(starts, starts[1:])}
    widths = {len([i for i in blocked if s <= i < s + max(periods | {1})]) for s in starts[:-1]}
    if len(periods) > 1 or len(widths) > 1:
        checker.fail("M7 reservation stripes are not regularly spaced")
    if starts and (starts[0] > max(periods | {0}) or len(tracks) - 1 - blocked[-1] > max(periods | {0})):
        checker.fail("M7 reservation does not span the whole block")


def check_scan(design, macros, settings, checker):
    components = design["components"]
    driver_of = {}
    loads_of = {}
    net_of = {}
    for name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            net_of[(inst, pin)] = name
            if inst == "PIN":
                pin = unescape(pin)
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver_of[name] = (inst, pin)
                else:
                    loads_of.setdefault(name, []).append((inst, pin))
                continue
            master = components[inst]["master"]
            if macros[master]["pins"].get(pin) == "OUTPUT":
                driver_of[name] = (inst, pin)
            else:
                loads_of.setdefault(name, []).append((inst, pin))

    def clock_port(net):
        while True:
            driver = driver_of.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            master = components[inst]["master"]
            net = net_of.get((inst, "CLK" if master.startswith("ICG") else "A"))

    def successors(net):
        found = []
        for inst, pin in loads_of.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI" and components[inst]["master"].startswith("SDFH"):
                found.append((inst, pin))
            elif BUFFERS.match(components[inst]["master"]) and pin == "A":
                found += successors(net_of.get((inst, "Y")))
        return found

    limit = int(settings["SCAN_CHAIN_LIMIT"])
    chains = int(settings["SCAN_CHAINS"])
    stitched = set()
    for index in range(chains):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        flops = []
        end = None
        while net is not None:
            following = successors(net)
            scan_ins = [f for f in following if f[0] != "PIN"]
            outputs = [f for f in following if f[0] == "PIN" and f[1].startswith("scan_out")]
            if outputs:
                end = outputs[0][1]
                break
            if len(scan_ins) != 1:
                break
            flop = scan_ins[0][0]
            if flop in stitched:
                checker.fail(f"scan chain {index} loops back at {flop}")
                break
            stitched.add(flop)
            flops.append(flop)
            net = net_of.get((flop, "QN"))
        domains = {clock_port(net_of.get((flop, "CLK"))) for flop in flops}
        print(f"scan chain {index}: {len(flops)} flops, {' '.join(sorted(str(d) for d in domains))}")
        if end != f"scan_out[{index}]":
            checker.fail(f"scan chain {index} does not end at scan_out[{index}]")
        if len(flops) > limit:
            checker.fail(f"scan chain {index} has {len(flops)} flops, over {limit}")
        if len(domains) != 1:
            checker.fail(f"scan chain {index} mixes clock domains {' '.join(sorted(str(d) for d in domains))}")
        if flops and re.search(r"[./](meta|stage1_n)(_reg)?(\[|\$|$)", flops[-1]):
            checker.fail(f"scan chain {index} ends on synchronizer stage {flops[-1]}")
    loose = [name for name, c in components.items() if c["master"].startswith("SDFH") and name not in stitched]
    if loose:
        checker.fail(f"{len(loose)} scan flops are in no chain, such as {loose[0]}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", required=True, help="folder of the LEF files")
    args = parser.parse_args()

    settings = read_settings(args.config)
    macros = read_lefs(args.lef)
    groups = read_pin_order(args.pins)
    design = read_def(args.def_file)
    row_height = round(min(m["size"][1] for n, m in macros.items() if n.startswith("TAPCELL")) * design["dbu"])
    design["core"] = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                      max(r[0] + r[2] * r[3] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height)

    checker = Checker()
    check_utilization(design, macros, settings, checker)
    check_macros(design, macros, settings, checker)
    check_pins(design, groups, checker)
    check_layers(design, settings, checker)
    check_m7(design, settings, checker)
    check_scan(design, macros, settings, checker)

    for failure in checker.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {len(checker.failures)} failures")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
