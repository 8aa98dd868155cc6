#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
CONCATENATION = re.compile(r"^\{(.*)\}$", re.S)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^]]*\])?\s*([\w\s,]+?)\s*[;,)]", re.M)
ANSI_DIRECTION = re.compile(r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^]]*\])?\s*(\w+)")

# Cells that may sit on a link between two flops, with their polarity
LINK_CELL = re.compile(r"^(?:(BUF|HB|CKBUF)|(INV|CKINV))\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$")
SPARE_FLOP = re.compile(r"^spare_\d+_flop$")
TIE_LOW = re.compile(r"^TIELO\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*$")
REGISTER_NAME = re.compile(r"^(?P<register>.+?)(?:\[(?P<bit>\d+)\])?\$_\w+_$")

HEADER = ("# chain INDEX SCAN_IN SCAN_OUT CLOCK LENGTH OUT_INVERTED SPARES, its flops from scan_in on as flop CHAIN "
          "POSITION INSTANCE REGISTER BIT SCAN_INVERTED RTL_INVERTED SRAM UNKNOWN, and flops off the chains as plain "
          "INSTANCE REGISTER BIT CLOCK; an inversion is 1 where the stored value is the inverse of the scan_in bit or of "
          "the RTL bit (OUT: scan_out against scan_in), SRAM 1 where an SRAM output reaches D, UNKNOWN the fewest pulses "
          "of the flop's clock after which an SRAM output or a synchronizer flop reaches it (- for more than 2); a spare "
          "flop, which has no RTL register and captures 0 from its D tied low, is listed in its place as spare with the "
          "same fields, REGISTER and BIT -, and counts in LENGTH and SPARES")


def fail(message):
    sys.exit(f"scan_chains: {message}")


def read_directions(paths):
    # Output pins of every cell and macro model, taken from the models' port declarations.
    outputs = {}
    for path in paths:
        for match in MODULE.finditer(open(path).read()):
            name, header, body = match.groups()
            found = set()
            for direction, names in DIRECTION.findall(body):
                if direction == "output":
                    found.update(word.strip() for word in names.split(",") if word.strip())
            for direction, pin in ANSI_DIRECTION.findall(header):
                if direction == "output":
                    found.add(pin)
            outputs[name] = found
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire"):
                continue
            if cell not in outputs:
                fail(f"{name}: cell {cell} has no model")
            name = name.lstrip("\\")
            pins = dict(PIN.findall(body))
            self.instances[name] = (cell, pins)
            for pin, value in pins.items():
                concatenation = CONCATENATION.match(value)
                nets = [net.strip() for net in concatenation.group(1).split(",")] if concatenation else [value]
                for net in nets:
                    if not net or "'" in net:
                        continue
                    if pin in outputs[cell]:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def link_targets(self, net):
        # Scan inputs and scan_out ports that a net reaches through buffers and inverters,
        # with the number of inverters passed.
        found = []
        queue = [(net, 0, ())]
        while queue:
            net, parity, cells = queue.pop()
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, parity, cells))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                if pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", name, parity, cells))
                    continue
                link = LINK_CELL.match(cell)
                if link and pin == "A" and pins.get("Y"):
                    queue.append((pins["Y"], parity ^ bool(link.group(2)), cells + (name,)))
        return found

    def clock_port(self, net):
        # Back through clock buffers, inverters and gates to a port; the parity counts inverters.
        parity = 0
        seen = set()
        while net in self.drivers:
            if net in seen:
                fail(f"clock net {net} loops")
            seen.add(net)
            name, pin = self.drivers[net]
            cell, pins = self.instances[name]
            link = LINK_CELL.match(cell)
            if link:
                parity ^= bool(link.group(2))
                net = pins.get("A")
            elif CLOCK_GATE.match(cell):
                net = pins.get("CLK")
            else:
                fail(f"clock net {net} is driven by {name} ({cell}), which is no buffer, inverter or clock gate")
        return net, parity


def spare(netlist, name):
    # A spare flop by name must still have its D on a TIELO, or it has been put to use and
    # needs an RTL register like any other flop.
    if not SPARE_FLOP.match(name):
        return False
    driver = netlist.drivers.get(netlist.instances[name][1].get("D", ""))
    if not driver or not TIE_LOW.match(netlist.instances[driver[0]][0]):
        fail(f"{name}: D is not tied low, so the flop is no spare and has no RTL register")
    return True


def gated_flops(netlist, gate):
    # Flops clocked through a clock gate, past buffers, inverters and further gates.
    flops = set()
    queue = [netlist.instances[gate][1].get("GCLK")]
    while queue:
        net = queue.pop()
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[name]
            if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
                if pin == "CLK":
                    flops.add(name)
            elif LINK_CELL.match(cell) and pin == "A":
                queue.append(pins.get("Y"))
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                queue.append(pins.get("GCLK"))
    return flops


def reached_flops(netlist, start, sram_cells, outputs):
    # Flops whose next value the start nets reach through logic in one clock, at D or
    # through the enable of a clock gate.
    queue = list(start)
    seen = set(queue)
    reached = set()
    while queue:
        net = queue.pop()
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[name]
            if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
                if pin == "D":
                    reached.add(name)
                continue
            if CLOCK_GATE.match(cell):
                if pin != "CLK":
                    reached |= gated_flops(netlist, name)
                continue
            if cell in sram_cells:
                continue
            for out_pin in outputs[cell]:
                out_net = pins.get(out_pin)
                if out_net and out_net not in seen:
                    seen.add(out_net)
                    queue.append(out_net)
    return reached


def sram_outputs(netlist, sram_cells):
    macros = {name for name, (cell, _) in netlist.instances.items() if cell in sram_cells}
    return [net for net, (driver, _) in netlist.drivers.items() if driver in macros]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched netlist of the layout")
    parser.add_argument("output", help="chain view to write")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--sram", nargs="+", required=True, help="SRAM macro cells")
    parser.add_argument("--chains", type=int, required=True, help="number of scan ports")
    parser.add_argument("--limit", type=int, required=True, help="most flops on one chain, spare flops included")
    parser.add_argument("--bypassed", nargs="*", default=[],
                        help="instance patterns of synchronizer flops that scan_mode bypasses")
    args = parser.parse_args()

    outputs = read_directions(args.models)
    for cell in args.sram:
        if cell not in outputs:
            fail(f"no model of the SRAM {cell}")
    netlist = Netlist(args.netlist, outputs)
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    if not scan_flops:
        fail("no scan flop in the netlist")

    # UNKNOWN SOURCES
    # SRAM outputs and flops outside the chains are unknown to the tester. Reset
    # synchronizer stages are left out, since scan_mode passes the raw reset around them.
    # A flop is marked with the fewest capture pulses of its own clock after which an
    # unknown can reach it: 1 from a source, 2 through a flop marked 1.
    sram_cells = set(args.sram)
    plain = {name for name, (cell, _) in netlist.instances.items() if PLAIN_FLOP.match(cell)}
    clock_of = {name: netlist.clock_port(netlist.instances[name][1].get("CLK", "")) for name in scan_flops | plain}
    bypassed = {name for name in plain
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.bypassed)}
    sources = sram_outputs(netlist, sram_cells)
    sram = reached_flops(netlist, sources, sram_cells, outputs)
    sources += [netlist.instances[name][1]["QN"] for name in plain - bypassed if netlist.instances[name][1].get("QN")]
    first = reached_flops(netlist, sources, sram_cells, outputs)
    unknown = {name: 1 for name in first}
    for clock in ("clk", "rd_clk", "pclk"):
        later = sources + [netlist.instances[name][1]["QN"] for name in first
                           if clock_of[name][0] == clock and netlist.instances[name][1].get("QN")]
        for name in reached_flops(netlist, later, sram_cells, outputs):
            if clock_of[name][0] == clock:
                unknown.setdefault(name, 2)

    # TRACE CHAINS
    lines = [HEADER]
    placed = {}
    summary = collections.Counter()
    longest = 0
    for index in range(args.chains):
        port = f"scan_in[{index}]"
        net = port
        parity = 0
        flops = []
        while True:
            targets = netlist.link_targets(net)
            if len(targets) != 1:
                where = f"after {flops[-1][0]}" if flops else f"from {port}"
                fail(f"chain {index}: {len(targets)} scan inputs or scan outputs reached {where} "
                     f"({', '.join(target[1] for target in targets) or 'none, or through a cell other than a buffer or inverter'})")
            kind, target, inverters, _ = targets[0]
            parity ^= inverters
            if kind == "port":
                break
            if target in placed:
                fail(f"chain {index}: {target} is already on chain {placed[target]}")
            placed[target] = index
            flops.append((target, parity))
            # The flop stores the bit at its SI and drives its complement on QN.
            parity ^= 1
            net = netlist.instances[target][1].get("QN")
            if not net:
                fail(f"chain {index}: {target} has no QN net")
        scan_out = target
        if scan_out != f"scan_out[{index}]":
            fail(f"chain {index}: {port} ends at {scan_out}")
        if not flops:
            fail(f"chain {index}: {port} reaches {scan_out} without a flop")

        clocks = set()
        for name, _ in flops:
            clock, clock_parity = netlist.clock_port(netlist.instances[name][1].get("CLK", ""))
            if clock_parity:
                fail(f"{name}: clock {clock} arrives inverted")
            clocks.add(clock)
        if len(clocks) != 1:
            fail(f"chain {index}: flops on clocks {', '.join(sorted(clocks))}")
        clock = clocks.pop()
        if clock not in ("clk", "rd_clk", "pclk"):
            fail(f"chain {index}: clock net {clock} is no clock port")

        spares = sum(spare(netlist, name) for name, _ in flops)
        if len(flops) > args.limit:
            fail(f"chain {index}: {len(flops)} flops ({spares} spare), over the limit of {args.limit}")
        longest = max(longest, len(flops))

        lines.append(f"chain {index} {port} {scan_out} {clock} {len(flops)} {parity} {spares}")
        for position, (name, flop_parity) in enumerate(flops):
            if spare(netlist, name):
                lines.append(f"spare {index} {position} {name} - - {flop_parity} 0 {int(name in sram)} "
                             f"{unknown.get(name, '-')}")
                continue
            match = REGISTER_NAME.match(name)
            if not match:
                fail(f"{name}: no RTL register name")
            # Synthesis keeps the polarity of every register (the flop stores the register,
            # never its complement), and the scan swap moves D and QN unchanged onto a scan
            # flop that stores D while scan_en is low. So no flop stores the inverse of its
            # register, and QN always carries the complement.
            lines.append(f"flop {index} {position} {name} {match.group('register')} {match.group('bit') or '-'} "
                         f"{flop_parity} 0 {int(name in sram)} {unknown.get(name, '-')}")
        summary[clock] += len(flops)
        summary["spare"] += spares
        summary["sram"] += sum(name in sram for name, _ in flops)
        summary["unknown 1"] += sum(unknown.get(name) == 1 for name, _ in flops)
        summary["unknown 2"] += sum(unknown.get(name) == 2 for name, _ in flops)

    missing = scan_flops - set(placed)
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    # FLOPS OUTSIDE THE CHAINS
    # Synchronizer stages stay plain flops, which the tester can neither load nor read.
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if not PLAIN_FLOP.match(cell) or name in placed:
            continue
        match = REGISTER_NAME.match(name)
        if not match:
            fail(f"{name}: no RTL register name")
        clock, clock_parity = netlist.clock_port(pins.get("CLK", ""))
        if clock_parity or clock not in ("clk", "rd_clk", "pclk"):
            fail(f"{name}: clock {clock} is no clock port or arrives inverted")
        if "QN" not in pins:
            fail(f"{name}: {cell} has no QN pin")
        lines.append(f"plain {name} {match.group('register')} {match.group('bit') or '-'} {clock}")
        summary["plain"] += 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{summary[clock]} on {clock}" for clock in ("clk", "rd_clk", "pclk"))
    print(f"{args.chains} chains, {len(placed)} flops ({counts}), {summary['spare']} of them spare, "
          f"the longest chain {longest} of at most {args.limit}, {summary['sram']} capture an SRAM output, "
          f"{summary['plain']} flops outside the chains, {summary['unknown 1']} flops reached by an unknown "
          f"in one pulse and {summary['unknown 2']} more in two")


if __name__ == "__main__":
    main()
