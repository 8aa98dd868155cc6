#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}

# Each pair has the same pins in the kit, so a swap changes the function alone.
SWAPS = [
    ("AND2x2", "OR2x2"), ("AND2x4", "OR2x4"), ("AND2x6", "OR2x6"),
    ("AND3x1", "OR3x1"), ("AND3x2", "OR3x2"), ("AND3x4", "OR3x4"),
    ("AND4x1", "OR4x1"), ("AND4x2", "OR4x2"), ("AND5x1", "OR5x1"),
    ("NAND2x1", "NOR2x1"), ("NAND2xp67", "NOR2xp67"), ("NAND2xp33", "NOR2xp33"),
    ("XOR2x1", "XNOR2x1"), ("XOR2x2", "XNOR2x2"), ("XOR2xp5", "XNOR2xp5"),
    ("AO21x1", "OA21x2"), ("AO22x1", "OA22x2"),
]
SWAP = {}
for first, second in SWAPS:
    SWAP[first] = second
    SWAP[second] = first


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.instances = []
        for match in INSTANCE.finditer(self.text):
            pins = dict(PIN.findall(match.group(3)))
            self.instances.append((match.group(1), match.group(2), pins, match.span()))
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for index, (_, _, pins, _) in enumerate(self.instances):
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.drivers[net] = index
                else:
                    self.loads[net].append((index, pin))

    def replace(self, edits):
        # Edits are (instance index, new text), applied from the end so spans hold.
        text = self.text
        for index, new in sorted(edits, key=lambda edit: -self.instances[edit[0]][3][0]):
            start, end = self.instances[index][3]
            text = text[:start] + new + text[end:]
        return text


def cell_family(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def change_gate(netlist, port):
    # The nearest swappable gate behind the port, so the change reaches it.
    queue = collections.deque([port])
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen or net not in netlist.drivers:
            continue
        seen.add(net)
        index = netlist.drivers[net]
        cell, name, pins, span = netlist.instances[index]
        family = cell_family(cell)
        if family in SWAP:
            new_cell = SWAP[family] + cell[len(family):]
            text = netlist.text[span[0]:span[1]]
            print(f"{name}: {cell} -> {new_cell} (drives {net}, behind {port})")
            return netlist.replace([(index, text.replace(cell, new_cell, 1))])
        queue.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
    sys.exit(f"no swappable gate found behind {port}")


def next_flop(netlist, net):
    # Repair may put buffers or inverters into a link.
    found = []
    nets = [net]
    while nets:
        net = nets.pop()
        for index, pin in netlist.loads.get(net, []):
            cell = netlist.instances[index][0]
            if pin == "SI":
                found.append(index)
            elif re.match(r"(BUF|HB|INV)", cell):
                nets.append(netlist.instances[index][2]["Y"])
    return found[0] if len(found) == 1 else None


def chain_flops(netlist, chain):
    flops = []
    index = next_flop(netlist, f"scan_in[{chain}]")
    while index is not None:
        flops.append(index)
        index = next_flop(netlist, netlist.instances[index][2]["QN"])
    return flops


def swap_links(netlist, links):
    picked = []
    for link in links:
        chain, position = (int(field) for field in link.split(":"))
        flops = chain_flops(netlist, chain)
        if position >= len(flops):
            sys.exit(f"chain {chain} has {len(flops)} flops, no position {position}")
        picked.append(flops[position])
    first, second = picked
    first_net = netlist.instances[first][2]["SI"]
    second_net = netlist.instances[second][2]["SI"]
    edits = []
    for index, old, new in ((first, first_net, second_net), (second, second_net, first_net)):
        cell, name, pins, span = netlist.instances[index]
        text = netlist.text[span[0]:span[1]]
        # Escaped names end in a space, which the pin's text must keep.
        edits.append((index, re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({new} )", text, count=1)))
        print(f"{name}: SI {old} -> {new}")
    return netlist.replace(edits)


def first_hold_buffer(netlist):
    for index, (_, name, _, _) in enumerate(netlist.instances):
        if name.startswith("hold"):
            return index
    sys.exit("no hold buffer found")


def drop_hold_buffer(netlist):
    index = first_hold_buffer(netlist)
    print(f"{netlist.instances[index][1]}: removed")
    return netlist.replace([(index, "")])


def cut_hold_buffer(netlist):
    index = first_hold_buffer(netlist)
    cell, name, pins, span = netlist.instances[index]
    text = netlist.text[span[0]:span[1]]
    print(f"{name}: output {pins['Y']} cut")
    return netlist.replace([(index, re.sub(r"\.Y\([^()]*\)", ".Y()", text, count=1))])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--gate-behind", metavar="PORT", help="swap the function of one gate in front of PORT")
    parser.add_argument("--swap-si", nargs=2, metavar="CHAIN:POSITION",
                        help="exchange the scan inputs of two flops, numbered from scan_in")
    parser.add_argument("--drop-hold", action="store_true", help="remove the first hold buffer")
    parser.add_argument("--cut-hold", action="store_true", help="leave the output of the first hold buffer open")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    if args.gate_behind:
        text = change_gate(netlist, args.gate_behind)
    elif args.swap_si:
        text = swap_links(netlist, args.swap_si)
    elif args.drop_hold:
        text = drop_hold_buffer(netlist)
    elif args.cut_hold:
        text = cut_hold_buffer(netlist)
    else:
        sys.exit("nothing to change")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
