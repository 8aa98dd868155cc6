#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a layout netlist and those on scan hops.")
    parser.add_argument("netlist")
    parser.add_argument("--max", type=int, help="fail above this many hold buffers")
    args = parser.parse_args()

    text = open(args.netlist).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    drivers = {}
    inputs = {}
    cells = 0
    scan_inputs = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        if PHYSICAL.match(master):
            continue
        cells += 1
        connections = dict((pin, net.strip()) for pin, net in PIN.findall(pins))
        if name.startswith("hold"):
            drivers[connections.get("Y")] = name
            inputs[name] = connections.get("A")
        if master.startswith("SDFH") and "SI" in connections:
            scan_inputs.append(connections["SI"])

    if cells == 0 or not scan_inputs:
        sys.exit(f"{args.netlist}: no cells or no scan inputs read")

    on_hops = set()
    last = 0
    for net in scan_inputs:
        if net in drivers:
            last += 1
        while net in drivers and drivers[net] not in on_hops:
            on_hops.add(drivers[net])
            net = inputs[drivers[net]]

    print(f"cells {cells}, hold buffers {len(inputs)}, on scan hops {len(on_hops)}, "
          f"last before a scan input {last}, scan inputs {len(scan_inputs)}")
    if args.max is not None and len(inputs) > args.max:
        sys.exit(f"{len(inputs)} hold buffers, more than {args.max}")


if __name__ == "__main__":
    main()
