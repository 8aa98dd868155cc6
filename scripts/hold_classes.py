#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lefs  # noqa: E402
from netlist import CLOCK_GATE, Netlist, NetlistError  # noqa: E402

HOLD = re.compile(r"^hold")
BANK = re.compile(r"g_bank\[(\d+)\]")
LANE = re.compile(r"g_lane\[(\d+)\]")
# SRAM input pins by macro: the port they belong to and what they carry.
SRAM_PINS = {
    "fakeregfile_128x64": {"wdata_in": ("write", "data"), "wmask_in": ("write", "mask"),
                           "waddr_in": ("write", "address"), "wen_in": ("write", "enable"),
                           "raddr_in": ("read", "address"), "ren_in": ("read", "enable")},
    "fakeram7_128x64": {"wd_in": ("", "data"), "addr_in": ("", "address"), "we_in": ("", "write enable"),
                        "ce_in": ("", "enable")},
}
PAIRS = "gated and free registers"
REST = "rest"
# A buffer whose loads fall in several classes takes the first of them in this order.
ORDER = ["SRAM inputs", "port registers", "scan hops", "scan input from a port or logic", PAIRS, REST]


class ClassError(Exception):
    pass


def sram_class(netlist, cell, pin):
    master = netlist.master(cell)
    base = pin.split("[")[0]
    if master not in SRAM_PINS or base not in SRAM_PINS[master]:
        raise ClassError(f"{cell}/{pin}: no class for this SRAM pin")
    port, signal = SRAM_PINS[master][base]
    bank = BANK.search(cell)
    lane = LANE.search(cell)
    if bank:
        owner = f"bank {bank.group(1)}"
    elif lane:
        owner = f"table {lane.group(1)}"
    else:
        owner = cell
    return " ".join(word for word in (owner, port, signal) if word)


def load_class(netlist, load):
    """Class of one load, its timing mode, and a detail for the rest. 'pair?' is decided by the
    clock gates of the worst hold path's launch and capture."""
    cell, pin = load
    if pin is None:
        return REST, "port", "output port"
    master = netlist.master(cell)
    if netlist.macros[master].get("class", "").startswith("BLOCK"):
        return sram_class(netlist, cell, pin), "to", None
    if netlist.is_flop(cell):
        if pin == "D":
            source, _ = netlist.source(netlist.pin_net(cell, "D"))
            if source in netlist.inputs:
                return "port registers", "to", None
            return "pair?", "to", None
        if pin == "SI":
            source, _ = netlist.source(netlist.pin_net(cell, "SI"))
            if source in netlist.cells and netlist.is_flop(source):
                return "scan hops", "to", None
            return "scan input from a port or logic", "to", None
        return REST, "to", f"flop {pin}"
    if CLOCK_GATE.match(master):
        return REST, "to", f"clock gate {pin}"
    return REST, "through", "logic"


def chain_loads(netlist, buffer):
    """The first loads past a buffer that are no buffer or inverter, and output ports."""
    loads = set()
    pending = list(netlist.output_nets(buffer))
    seen = set(pending)
    while pending:
        net = pending.pop()
        if net in netlist.outputs:
            loads.add((net, None))
        for cell, pin in netlist.loads.get(net, []):
            if netlist.is_buffer(cell) or netlist.is_inverter(cell):
                for output in netlist.output_nets(cell):
                    if output not in seen:
                        seen.add(output)
                        pending.append(output)
            else:
                loads.add((cell, pin))
    return loads


def rank(name):
    return ORDER.index(name) if name in ORDER else ORDER.index("SRAM inputs")


def classify(netlist):
    buffers = {}
    for name in netlist.cells:
        if not HOLD.match(name):
            continue
        if not netlist.is_buffer(name):
            raise ClassError(f"{name} is named as a hold buffer but is a {netlist.master(name)}")
        loads = chain_loads(netlist, name)
        if not loads:
            raise ClassError(f"hold buffer {name} has no class: no load past it")
        buffers[name] = [(load, *load_class(netlist, load)) for load in sorted(loads, key=str)]
    if not buffers:
        raise ClassError(f"{netlist.path}: no hold buffer")
    return buffers


def endpoint_name(load):
    cell, pin = load
    return cell if pin is None else f"{cell}/{pin}"


def write_endpoints(args):
    netlist = Netlist(args.netlist, read_lefs(args.lef))
    buffers = classify(netlist)
    endpoints = {}
    for entries in buffers.values():
        for load, _, mode, _ in entries:
            endpoints[endpoint_name(load)] = mode
    with open(args.out, "w") as out:
        for name, mode in sorted(endpoints.items()):
            out.write(f"{mode} {name}\n")
    print(f"{len(buffers)} hold buffers, {len(endpoints)} loads past them written to {args.out}")
    return 0


def read_timing(path):
    paths = {}
    header = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("database", "corner", "parasitics") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] == "hold" and len(fields) == 9:
            mode, name = fields[1], fields[2]
            slack, launch, capture = (float(value) for value in fields[3:6])
            paths[name] = {"slack": slack, "launch": launch, "capture": capture, "launch_pin": fields[6],
                           "capture_pin": fields[7], "start": fields[8]}
        elif fields[0] == "none" and len(fields) == 3:
            paths[fields[2]] = None
        else:
            raise ClassError(f"{path}:{number}: line not understood: {line.rstrip()}")
    for key in ("database", "corner", "parasitics"):
        if key not in header:
            raise ClassError(f"{path}: no {key} line")
    if header["corner"] != "fast":
        raise ClassError(f"{path}: corner {header['corner']}, where the fast corner is wanted")
    return header, paths


def pin_gate(netlist, pin_name):
    cell, pin = pin_name.rsplit("/", 1)
    return netlist.clock_gate(netlist.pin_net(cell, pin))


def read_count(path):
    text = open(path).read()
    match = re.search(r"hold buffers (\d+)", text)
    if not match:
        raise ClassError(f"{path}: no hold buffer count")
    return int(match.group(1)), text.strip()


def write_report(args):
    lefs = read_lefs(args.lef)
    netlist = Netlist(args.netlist, lefs)
    buffers = classify(netlist)
    header, paths = read_timing(args.timing)
    count, count_line = read_count(args.count)
    if count != len(buffers):
        raise ClassError(f"{len(buffers)} hold buffers here, {count} in {args.count}")

    classes = defaultdict(lambda: {"buffers": 0, "area": 0.0, "endpoints": set()})
    rest_detail = Counter()
    mixed = 0
    untimed = set()
    for name, entries in buffers.items():
        found = []
        for load, kind, _, detail in entries:
            endpoint = endpoint_name(load)
            if endpoint not in paths:
                raise ClassError(f"{endpoint} (past {name}) is not in {args.timing}")
            path = paths[endpoint]
            if path is None:
                untimed.add(endpoint)
            if kind == "pair?":
                kind, detail = REST, "flops behind the same gate or both free"
                if path is not None and path["launch_pin"] != "port" and path["start"] not in netlist.inputs:
                    if pin_gate(netlist, path["launch_pin"]) != pin_gate(netlist, path["capture_pin"]):
                        kind, detail = PAIRS, None
            found.append((rank(kind), kind, endpoint, detail))
        found.sort()
        kind = found[0][1]
        if len({entry[1] for entry in found}) > 1:
            mixed += 1
        if kind == REST:
            rest_detail[found[0][3]] += 1
        entry = classes[kind]
        entry["buffers"] += 1
        width, height = lefs[netlist.master(name)]["size"]
        entry["area"] += width * height
        entry["endpoints"].update(endpoint for _, other, endpoint, _ in found if other == kind)

    lines = [
        f"Routed netlist {os.path.abspath(args.netlist)}",
        f"Timing         {header['database']}, fast corner alone, parasitics {header['parasitics']}",
        f"Count script   {count_line}",
        "",
        "Each hold buffer (instance name prefix 'hold') is followed through buffers and inverters to",
        "its first other loads, and classed by them. Skew is the capture clock arrival minus the launch",
        "clock arrival (ps) of the worst hold path into each of those loads, without the pessimism",
        "removal, and its worst is the largest. A pair of gated and free registers has its launch and",
        "capture clock pins behind different clock gates, or one behind a gate and the other not.",
        "",
        f"{'class':<36} {'buffers':>7} {'um2':>7} {'loads':>6} {'timed':>6} {'skew mean':>9} {'worst':>7} "
        f"{'slack min':>9}",
    ]
    failures = []

    def row(name, buffers, area, endpoints):
        timed = [paths[endpoint] for endpoint in endpoints if paths[endpoint] is not None]
        if not timed:
            failures.append(f"class {name} has no timed hold path")
            return f"{name:<36} {buffers:>7} {area:>7.2f} {len(endpoints):>6} {0:>6} {'none':>9}"
        skews = [path["capture"] - path["launch"] for path in timed]
        return (f"{name:<36} {buffers:>7} {area:>7.2f} {len(endpoints):>6} {len(timed):>6} "
                f"{statistics.fmean(skews):>9.1f} {max(skews):>7.1f} {min(path['slack'] for path in timed):>9.1f}")

    sram = [name for name in classes if name not in ORDER]
    for name in sorted(sram) + [name for name in ORDER if name in classes]:
        entry = classes[name]
        lines.append(row(name, entry["buffers"], entry["area"], entry["endpoints"]))
        if sram and name == sorted(sram)[-1]:
            lines.append(row("SRAM inputs, all", sum(classes[other]["buffers"] for other in sram),
                             sum(classes[other]["area"] for other in sram),
                             set().union(*(classes[other]["endpoints"] for other in sram))))
    total = sum(entry["buffers"] for entry in classes.values())
    total_area = sum(entry["area"] for entry in classes.values())
    lines.append(f"{'total':<36} {total:>7} {total_area:>7.2f}")
    lines += ["", f"Buffers whose loads fall in several classes (counted in the first): {mixed}",
              "The rest by load: " + ", ".join(f"{detail} {number}" for detail, number in rest_detail.most_common())]
    others = Counter(re.sub(r"\d+$", "", name) if "." not in name else "(hierarchical name)"
                     for name, (master, _) in netlist.cells.items()
                     if master.startswith("HB") and not HOLD.match(name))
    lines.append("Cells with a hold buffer master (HB) under other names, not counted: "
                 + (", ".join(f"{prefix} {number}" for prefix, number in others.most_common()) or "none"))
    if untimed:
        lines.append(f"Loads with no hold path: {len(untimed)}, for example {sorted(untimed)[0]}")

    lines.append("")
    if failures:
        lines += [f"FAIL: {failure}" for failure in failures]
    else:
        lines.append(f"PASS: every one of the {total} hold buffers has a class")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed netlist by the class of their loads.")
    commands = parser.add_subparsers(dest="command", required=True)
    endpoints = commands.add_parser("endpoints", help="write the loads past the hold buffers for the timer")
    report = commands.add_parser("report", help="class every hold buffer and give the skew behind each class")
    for command in (endpoints, report):
        command.add_argument("netlist")
        command.add_argument("--lef", required=True, help="folder of the platform's LEF files")
        command.add_argument("--out", required=True)
    report.add_argument("--timing", required=True, help="worst hold paths from the timer")
    report.add_argument("--count", required=True, help="output of the hold buffer count script")
    args = parser.parse_args()
    try:
        return write_endpoints(args) if args.command == "endpoints" else write_report(args)
    except (ClassError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"hold classes: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
