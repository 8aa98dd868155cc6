#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib
from pathlib import Path


class ActivityError(Exception):
    pass


# WINDOW

def power_tables(path, seen):
    if path in seen:
        return []
    seen.add(path)
    if not path.exists():
        raise ActivityError(f"{path}: no such configuration")
    data = tomllib.loads(path.read_text())
    tables = [(path, data["power"])] if "power" in data else []
    includes = data.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        tables += power_tables(Path(name), seen)
    return tables


# Included files add up, so the bounds may stand in any of them.
def read_window(config, from_ns, to_ns):
    if not config:
        return from_ns, to_ns, "make variables"
    bounds = {}
    for path, table in power_tables(Path(config), set()):
        for key in ("from_ns", "to_ns"):
            if key in table:
                bounds[key] = (float(table[key]), path)
    if not bounds:
        return from_ns, to_ns, f"make variables, since {config} gives no [power] bounds"
    if len(bounds) == 1:
        raise ActivityError(f"{config}: [power] gives only one of from_ns and to_ns")
    paths = sorted({str(path) for _, path in bounds.values()})
    return bounds["from_ns"][0], bounds["to_ns"][0], f"[power] of {', '.join(paths)}"


# BENCH LOG

def read_bench_log(path):
    lines = [line.strip() for line in Path(path).read_text(errors="replace").splitlines() if line.strip()]
    if not lines or lines[-1] != "BENCH PASS":
        raise ActivityError(f"{path}: the bench did not end with BENCH PASS, so its activity is not the workload's")
    return [line for line in lines if line.startswith("FIGURE ")]


# REGISTER RECORD

SOURCE = re.compile(r"^(?P<group>.+?)(?:\[(?P<bit>\d+)\])?$")
GATE_DETAIL = re.compile(r"^behind the clock gate (\S+)$")
RECORD_COLUMNS = ["source", "fate", "instance", "pin", "polarity", "detail"]


def read_registers(path):
    flops = []
    removed = 0
    header = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            if line[1:].strip().split("\t") == RECORD_COLUMNS:
                header = True
            continue
        fields = line.split("\t")
        if not header or len(fields) != len(RECORD_COLUMNS):
            raise ActivityError(f"{path}:{number}: line not understood: {line}")
        source, fate, instance, _, _, detail = fields
        if fate == "removed":
            removed += 1
            continue
        if fate != "kept":
            raise ActivityError(f"{path}:{number}: fate '{fate}' not understood")
        match = SOURCE.match(source)
        gate = None
        if detail != "-":
            gate_match = GATE_DETAIL.match(detail)
            if not gate_match:
                raise ActivityError(f"{path}:{number}: detail '{detail}' not understood")
            gate = gate_match.group(1)
        bit = match.group("bit")
        flops.append({
            "group": match.group("group"),
            "bit": None if bit is None else int(bit),
            "instance": instance,
            "gate": gate,
        })
    if not flops:
        raise ActivityError(f"{path}: no kept flop")
    return flops, removed


# NETLIST

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?([^;]+);")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}
PASS_CELLS = re.compile(r"^(BUF|HB\d|CKINV|INV)")
GATE_CELLS = re.compile(r"^ICG")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.ports = set()
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        instance = None
        for line in Path(path).open():
            if instance is None:
                port = PORT.match(line)
                if port:
                    self.ports.update(name.strip() for name in port.group(2).split(","))
                    continue
                head = INSTANCE.match(line)
                if head and head.group(1) not in ("module", "input", "output", "wire", "assign"):
                    instance = net_name(head.group(2))
                    self.cells[instance] = head.group(1)
                    self.pins[instance] = {}
                continue
            if line.strip().startswith(");"):
                instance = None
                continue
            pin = PIN.match(line)
            if pin and "{" not in pin.group(2):
                net = net_name(pin.group(2))
                self.pins[instance][pin.group(1)] = net
                if pin.group(1) in OUTPUT_PINS:
                    self.drivers[net] = instance
        if not self.cells:
            raise ActivityError(f"{path}: no cell instance")
        self.traced = {}

    # Clock port, clock gates and inversions from a clock pin back to a port
    def trace(self, net):
        start = net
        if start in self.traced:
            return self.traced[start]
        gates = []
        inversions = 0
        for _ in range(100):
            if net in self.ports:
                break
            driver = self.drivers.get(net)
            if driver is None:
                raise ActivityError(f"clock net {net} has no driver in the netlist")
            cell = self.cells[driver]
            if GATE_CELLS.match(cell):
                gates.append(driver)
                net = self.pins[driver].get("CLK")
            elif PASS_CELLS.match(cell):
                inversions += "INV" in cell
                net = self.pins[driver].get("A")
            else:
                raise ActivityError(f"clock net {net} is driven by {driver} ({cell}), which is neither a buffer nor a clock gate")
            if net is None:
                raise ActivityError(f"{driver} ({cell}) has no clock input in the netlist")
        else:
            raise ActivityError(f"clock net {start} does not reach a port")
        self.traced[start] = (net, gates, inversions)
        return self.traced[start]

    def clock_of(self, instance, pin):
        if instance not in self.pins:
            raise ActivityError(f"{instance}: not in the netlist")
        net = self.pins[instance].get(pin)
        if net is None:
            raise ActivityError(f"{instance}: no {pin} pin in the netlist")
        port, gates, inversions = self.trace(net)
        if inversions % 2:
            raise ActivityError(f"{instance}: clocked on the falling edge of {port}, which this report does not measure")
        return port, gates


# DUMP HEADER

RANGE = re.compile(r"^\[(-?\d+)(?::(-?\d+))?\]$")
NAMED_RANGE = re.compile(r"^(.+?)\[(-?\d+):(-?\d+)\]$")
TIME_UNITS = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1, "fs": 10**-3}


class Variable:
    def __init__(self, code, width, msb, lsb):
        self.code = code
        self.width = width
        self.msb = msb
        self.lsb = lsb

    def position(self, bit):
        low, high = sorted((self.msb, self.lsb))
        if not low <= bit <= high:
            return None
        return self.msb - bit if self.msb >= self.lsb else bit - self.msb


def read_header(handle, path):
    variables = {}
    scopes = []
    picoseconds = None
    words = []
    for line in handle:
        words.extend(line.split())
        if "$end" not in words:
            continue
        command, body = words[0], words[1:words.index("$end")]
        words = words[words.index("$end") + 1:]
        if command == "$scope":
            scopes.append(body[-1])
        elif command == "$upscope":
            scopes.pop()
        elif command == "$var":
            width, code, names = int(body[1]), body[2], body[3:]
            msb, lsb = width - 1, 0
            if len(names) == 2 and RANGE.match(names[1]):
                found = RANGE.match(names[1])
                msb = int(found.group(1))
                lsb = int(found.group(2)) if found.group(2) is not None else msb
                name = names[0]
            elif len(names) == 1 and NAMED_RANGE.match(names[0]) and width > 1:
                found = NAMED_RANGE.match(names[0])
                name, msb, lsb = found.group(1), int(found.group(2)), int(found.group(3))
            else:
                name = " ".join(names)
            variables[".".join(scopes + [name])] = Variable(code, width, msb, lsb)
        elif command == "$timescale":
            text = "".join(body)
            found = re.match(r"^(\d+)(\w+)$", text)
            if not found or found.group(2) not in TIME_UNITS:
                raise ActivityError(f"{path}: timescale '{text}' not understood")
            picoseconds = int(found.group(1)) * TIME_UNITS[found.group(2)]
        elif command == "$enddefinitions":
            break
    else:
        raise ActivityError(f"{path}: the dump ends before its definitions do")
    if picoseconds is None:
        raise ActivityError(f"{path}: no timescale")
    return variables, picoseconds


# GROUPS

def entry_name(index, dimensions):
    parts = []
    for size in reversed(dimensions):
        parts.append(index % size)
        index //= size
    return "".join(f"[{part}]" for part in reversed(parts))


def build_groups(flops, netlist, entries):
    groups = {}
    for flop in flops:
        port, gates = netlist.clock_of(flop["instance"], "CLK")
        if flop["gate"] is None and gates or flop["gate"] is not None and flop["gate"] not in gates:
            found = ", ".join(gates) or "no gate"
            raise ActivityError(f"{flop['instance']}: the record gives {flop['gate'] or 'no gate'}, the netlist {found}")
        flop["clock"] = port
        flop["traced_gate"] = gates[0] if gates else None
        group = groups.setdefault(flop["group"], {"name": flop["group"], "flops": []})
        group["flops"].append(flop)

    for name in entries:
        if name not in groups:
            raise ActivityError(f"entry split for {name}, which the record does not hold")
    return groups


def split_entries(group, variable, dimensions):
    count = math.prod(dimensions)
    if variable.width % count:
        raise ActivityError(f"{group['name']}: {variable.width} bits do not split into {count} entries")
    size = variable.width // count
    low = min(variable.msb, variable.lsb)
    parts = {}
    for flop in group["flops"]:
        index = (flop["bit"] - low) // size
        name = group["name"] + entry_name(index, dimensions)
        parts.setdefault(name, {"name": name, "flops": []})["flops"].append(flop)
    return list(parts.values())


def runs_of(positions):
    runs = []
    for position in sorted(positions):
        if runs and runs[-1][1] == position:
            runs[-1][1] = position + 1
        else:
            runs.append([position, position + 1])
    return [tuple(run) for run in runs]


class Measured:
    def __init__(self, name, clock, variable, positions, flops, gated_flops, gates):
        self.name = name
        self.clock = clock
        self.variable = variable
        self.flops = flops
        self.gated_flops = gated_flops
        self.gate = ",".join(gates)
        if "-" not in gates:
            self.gated = "yes"
        else:
            self.gated = "part" if len(gates) > 1 else "no"
        self.runs = runs_of(positions)
        self.whole = self.runs == [(0, variable.width)]
        self.last = None
        self.changes_run = 0
        self.changes_window = 0

    def value(self, text):
        width = self.variable.width
        if len(text) < width:
            text = text.rjust(width, "0" if text[0] in "01" else text[0])
        if self.whole:
            return text
        return "".join(text[start:end] for start, end in self.runs)


# VALUE CHANGES

SCALAR = {"0", "1", "x", "z", "X", "Z"}
SKIPPED = {"r", "R", "$"}

class ClockState:
    def __init__(self, name, variable):
        self.name = name
        self.variable = variable
        self.edges_run = 0
        self.edges_window = 0
        self.previous_in_window = False
        self.touched = set()
        self.watched = {}
        self.ports = []


def measure(handle, path, clocks, watchers, pulses, beat, window, picoseconds):
    current = {code: "x" for code in watchers}
    for clock in clocks.values():
        current.setdefault(clock.variable.code, "x")
    for _, clock_pin in pulses:
        current.setdefault(clock_pin.code, "x")
    for variable in beat:
        current.setdefault(variable.code, "x")
    clock_codes = {clock.variable.code: clock for clock in clocks.values()}
    beat_clock = next(iter(clocks.values()))
    from_ps, to_ps = window
    first_beat = None
    now = 0
    pending = {}

    def compare(clock, in_window):
        for code in clock.touched:
            text = current[code]
            for group in clock.watched.get(code, ()):
                value = group.value(text)
                if value != group.last:
                    if group.last is not None:
                        group.changes_run += 1
                        group.changes_window += in_window
                    group.last = value
        clock.touched.clear()

    def commit():
        nonlocal first_beat
        if not pending:
            return
        in_window = from_ps <= now * picoseconds < to_ps
        for code, value in pending.items():
            clock = clock_codes.get(code)
            if clock is None or value != "1" or current[code] != "0":
                continue
            if clock.edges_run == 0:
                clock.touched.update(clock.watched)
            compare(clock, clock.previous_in_window)
            clock.edges_run += 1
            clock.edges_window += in_window
            clock.previous_in_window = in_window
            for port in clock.ports:
                if current[port.variable.code] == "1":
                    port.high_run += 1
                    port.high_window += in_window
            if clock is beat_clock and first_beat is None and all(current[variable.code] == "1" for variable in beat):
                first_beat = now * picoseconds
        for code, value in pending.items():
            for port, clock_pin in pulses:
                if clock_pin.code == code and value == "1" and current[code] == "0":
                    port.pulses_run += 1
                    port.pulses_window += in_window
            current[code] = value
            for clock in watchers.get(code, ()):
                clock.touched.add(code)
        pending.clear()

    for line in handle:
        kind = line[:1]
        if kind == "#":
            commit()
            now = int(line[1:])
        elif kind in SCALAR:
            code = line[1:].strip()
            if code in current:
                pending[code] = kind.lower()
        elif kind in "bB":
            fields = line[1:].split()
            if len(fields) != 2:
                raise ActivityError(f"{path}: value line not understood after the definitions: {line.strip()}")
            if fields[1] in current:
                pending[fields[1]] = fields[0].lower()
        elif kind in SKIPPED or not line.strip():
            continue
        else:
            raise ActivityError(f"{path}: line not understood after the definitions: {line.strip()}")
    commit()

    for clock in clocks.values():
        if clock.edges_run == 0:
            raise ActivityError(f"{path}: {clock.name} never rises in the dump")
        compare(clock, clock.previous_in_window)
    return now * picoseconds, first_beat


# REPORT

def share(count, total):
    return count / total if total else 0.0


def write_report(out, context, clocks, ports, groups, clock_counts):
    lines = []
    columns = ["kind", "name", "clock", "flops", "gated_flops", "gate", "window_share", "run_share",
               "pin_window_share", "pin_run_share", "idle_flops", "window_edges", "run_edges"]
    tsv = ["\t".join(columns)]
    lines.append("Activity of the macro ports and register groups in the workload run")
    lines.append("")
    for key, value in context:
        lines.append(f"{key + ':':<16} {value}")
    lines.append("")

    lines.append("CLOCK EDGES")
    lines.append(f"{'clock':<8} {'window':>8} {'run':>8}")
    for clock in clocks.values():
        lines.append(f"{clock.name:<8} {clock.edges_window:>8} {clock.edges_run:>8}")
    lines.append("")

    lines.append("MACRO PORTS")
    lines.append("Share of the clock's rising edges at which the enable is high, and at which the macro's clock pin rises.")
    lines.append(f"{'macro':<36} {'port':<7} {'clock':<7} {'gate':<4} {'enable window':>13} {'enable run':>10} {'pin window':>10} {'pin run':>8}")
    for port in ports:
        clock = clocks[port.clock]
        row = (share(port.high_window, clock.edges_window), share(port.high_run, clock.edges_run),
               share(port.pulses_window, clock.edges_window), share(port.pulses_run, clock.edges_run))
        gate = "yes" if port.gates else "no"
        lines.append(f"{port.instance:<36} {port.enable:<7} {port.clock:<7} {gate:<4} "
                     f"{row[0]:>13.4f} {row[1]:>10.4f} {row[2]:>10.4f} {row[3]:>8.4f}")
        tsv.append(f"port\t{port.instance}.{port.enable}\t{port.clock}\t-\t-\t{','.join(port.gates) or '-'}\t"
                   f"{row[0]:.6f}\t{row[1]:.6f}\t{row[2]:.6f}\t{row[3]:.6f}\t-\t-\t-")
    lines.append("")

    lines.append("FLOPS BY CLOCK")
    lines.append(f"{'clock':<8} {'flops':>7} {'gated':>7} {'share':>7}")
    for name, (total, gated) in clock_counts.items():
        lines.append(f"{name:<8} {total:>7} {gated:>7} {share(gated, total):>7.4f}")
        clock = clocks[name]
        tsv.append(f"clock\t{name}\t{name}\t{total}\t{gated}\t-\t-\t-\t-\t-\t-\t{clock.edges_window}\t{clock.edges_run}")
    lines.append("")

    lines.append("REGISTER GROUPS")
    lines.append("A group is a register of the record without its bit index, so an unpacked array gives a group for")
    lines.append("each entry. Packed arrays whose entries are written through a pointer are split by that index (see")
    lines.append("groups above). The share is that of the clock's rising edges at which the group's value changes.")
    lines.append("A load that keeps the value cannot be seen in the dump, so the share is a lower bound of the loads")
    lines.append("and the idle flops (flops times the share of window edges without a change) are an upper bound of")
    lines.append("what a gate can save. Gated is from the netlist: yes, no, or part of the group.")
    lines.append(f"{'rank':>4} {'group':<56} {'clock':<7} {'flops':>5} {'gated':<5} {'window':>7} {'run':>7} {'idle flops':>10}")
    ranked = sorted(groups, key=lambda group: (-group.idle, group.name))
    for rank, group in enumerate(ranked, 1):
        clock = clocks[group.clock]
        window_share = share(group.changes_window, clock.edges_window)
        run_share = share(group.changes_run, clock.edges_run)
        lines.append(f"{rank:>4} {group.name:<56} {group.clock:<7} {group.flops:>5} {group.gated:<5} "
                     f"{window_share:>7.4f} {run_share:>7.4f} {group.idle:>10.1f}")
        tsv.append(f"group\t{group.name}\t{group.clock}\t{group.flops}\t{group.gated_flops}\t{group.gate}\t"
                   f"{window_share:.6f}\t{run_share:.6f}\t-\t-\t{group.idle:.3f}\t-\t-")

    Path(out + ".txt").write_text("\n".join(lines) + "\n")
    Path(out + ".tsv").write_text("\n".join(tsv) + "\n")


# MAIN

class Port:
    def __init__(self, instance, enable, clock, gates):
        self.instance = instance
        self.enable = enable
        self.clock = clock
        self.gates = gates
        self.high_run = 0
        self.high_window = 0
        self.pulses_run = 0
        self.pulses_window = 0


def lookup(variables, scope, name, what):
    path = scope + "." + name.replace("/", ".")
    if path not in variables:
        raise ActivityError(f"{what} {name} is not in the dump (looked for {path})")
    return variables[path]


def watch_ports(specs, netlist, variables, scope, clocks):
    ports = []
    pulses = []
    watchers = {}
    for text in specs:
        macro, enable, clock_pin = text.split(":")
        instances = sorted(name for name, cell in netlist.cells.items() if cell == macro)
        if not instances:
            raise ActivityError(f"no instance of {macro} in the netlist")
        for instance in instances:
            clock, gates = netlist.clock_of(instance, clock_pin)
            if clock not in clocks:
                raise ActivityError(f"{instance}: {clock_pin} comes from port {clock}, which is not among the clocks")
            port = Port(instance, enable, clock, gates)
            port.variable = lookup(variables, scope, f"{instance}.{enable}", "macro port")
            pulses.append((port, lookup(variables, scope, f"{instance}.{clock_pin}", "macro clock pin")))
            clocks[clock].ports.append(port)
            watchers.setdefault(port.variable.code, [])
            ports.append(port)
    return ports, pulses, watchers


def watch_groups(groups, entries, variables, scope, clocks, watchers, minimum):
    measured = []
    missing = []
    for group in groups.values():
        path = scope + "." + group["name"].replace("/", ".")
        variable = variables.get(path)
        if variable is None:
            missing.append(f"{group['name']} (looked for {path})")
            continue
        parts = split_entries(group, variable, entries[group["name"]]) if group["name"] in entries else [group]
        for part in parts:
            if len(part["flops"]) < minimum:
                continue
            positions = []
            for flop in part["flops"]:
                position = variable.position(0 if flop["bit"] is None else flop["bit"])
                if position is None:
                    raise ActivityError(f"{part['name']}: bit {flop['bit']} is outside {path} "
                                        f"[{variable.msb}:{variable.lsb}] in the dump")
                positions.append(position)
            clock_names = {flop["clock"] for flop in part["flops"]}
            if len(clock_names) != 1:
                raise ActivityError(f"{part['name']}: flops on several clocks ({', '.join(sorted(clock_names))})")
            gates = sorted({flop["traced_gate"] or "-" for flop in part["flops"]})
            gated_flops = sum(flop["traced_gate"] is not None for flop in part["flops"])
            item = Measured(part["name"], clock_names.pop(), variable, positions, len(part["flops"]), gated_flops, gates)
            clock = clocks[item.clock]
            clock.watched.setdefault(variable.code, []).append(item)
            watchers.setdefault(variable.code, [])
            if clock not in watchers[variable.code]:
                watchers[variable.code].append(clock)
            measured.append(item)
    if missing:
        raise ActivityError(f"{len(missing)} of {len(groups)} register groups of the record are not in the dump: "
                            + "; ".join(missing))
    return measured


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--bench-log", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--scope", required=True, help="instance of the design in the dump")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--ports", nargs="+", required=True, help="MACRO:ENABLE:CLOCK_PIN")
    parser.add_argument("--entries", nargs="*", default=[], help="GROUP:DIMENSIONS, such as u_dmrs/x2_state:2x3x3")
    parser.add_argument("--beat", nargs="*", default=[], help="signals that are all high when a descriptor beat is taken on the first clock")
    parser.add_argument("--min-flops", type=int, default=8)
    parser.add_argument("--out", required=True, help="path of the report without .txt and .tsv")
    args = parser.parse_args()

    try:
        from_ns, to_ns, window_source = read_window(args.config, args.from_ns, args.to_ns)
        if not 0 <= from_ns < to_ns:
            raise ActivityError(f"window {from_ns} to {to_ns} ns is outside the run or empty")
        figures = read_bench_log(args.bench_log)

        flops, removed = read_registers(args.registers)
        netlist = Netlist(args.netlist)
        entries = {}
        for text in args.entries:
            name, _, dimensions = text.rpartition(":")
            if not name or not re.match(r"^\d+(x\d+)*$", dimensions):
                raise ActivityError(f"entry split '{text}' not understood")
            entries[name] = [int(size) for size in dimensions.split("x")]
        groups = build_groups(flops, netlist, entries)

        clock_counts = {name: [0, 0] for name in args.clocks}
        for flop in flops:
            if flop["clock"] not in clock_counts:
                raise ActivityError(f"{flop['instance']}: clocked by port {flop['clock']}, which is not among {args.clocks}")
            clock_counts[flop["clock"]][0] += 1
            clock_counts[flop["clock"]][1] += flop["traced_gate"] is not None

        with open(args.vcd) as handle:
            variables, picoseconds = read_header(handle, args.vcd)
            clocks = {}
            for name in args.clocks:
                clocks[name] = ClockState(name, lookup(variables, args.scope, name, "clock"))

            ports, pulses, watchers = watch_ports(args.ports, netlist, variables, args.scope, clocks)
            measured = watch_groups(groups, entries, variables, args.scope, clocks, watchers, args.min_flops)
            beat = [lookup(variables, args.scope, name, "beat signal") for name in args.beat]
            from_ps, to_ps = round(from_ns * 1000), round(to_ns * 1000)
            end_ps, first_beat = measure(handle, args.vcd, clocks, watchers, pulses, beat, (from_ps, to_ps), picoseconds)

        if to_ps > end_ps:
            raise ActivityError(f"window {from_ns} to {to_ns} ns is outside the run, which ends at {end_ps / 1000} ns")
        if beat and first_beat is None:
            raise ActivityError("no descriptor beat is taken in the run")
        if beat and first_beat < from_ps:
            raise ActivityError(f"the first descriptor beat is taken at {first_beat / 1000} ns, before the window starts")
        for clock in clocks.values():
            if clock.edges_window == 0:
                raise ActivityError(f"{clock.name} does not rise in the window")

        for item in measured:
            clock = clocks[item.clock]
            item.idle = item.flops * (1 - share(item.changes_window, clock.edges_window))

        context = [
            ("dump", args.vcd),
            ("record", f"{args.registers} ({len(flops)} kept flops, {removed} removed)"),
            ("netlist", args.netlist),
            ("window", f"{from_ns} to {to_ns} ns ({window_source})"),
            ("run", f"ends at {end_ps / 1000} ns"),
        ]
        if beat:
            context.append(("first beat", f"taken at the {args.clocks[0]} edge at {first_beat / 1000} ns"))
        for line in figures:
            context.append(("bench", line))
        grouped = ", ".join(f"{name} by {'x'.join(map(str, sizes))}" for name, sizes in entries.items())
        context.append(("groups", f"{len(measured)} of {args.min_flops} flops or more; entries split for {grouped or 'none'}"))
        write_report(args.out, context, clocks, ports, measured, {name: tuple(counts) for name, counts in clock_counts.items()})
    except ActivityError as error:
        sys.exit(f"activity: {error}")


if __name__ == "__main__":
    main()
