#!/usr/bin/env python3
import argparse
import re
import sys

NET_START = re.compile(r"^    - (\S+)")


def net_blocks(path):
    """The NETS section of a DEF: its text before and after, and each net's statement by name."""
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"routed_nets: {path} has no NETS section")
    blocks = {}
    order = []
    name = None
    for line in text[start.end():end.start()].splitlines(keepends=True):
        match = NET_START.match(line)
        if match:
            name = match.group(1)
            if name in blocks:
                sys.exit(f"routed_nets: {path} holds net {name} twice")
            blocks[name] = ""
            order.append(name)
        elif name is None:
            sys.exit(f"routed_nets: {path}: unreadable line in NETS: {line.strip()}")
        blocks[name] += line
    return text[:start.end()], blocks, order, text[end.start():]


parser = argparse.ArgumentParser(description="the routed statements of listed nets, checked against the rewired DEF")
parser.add_argument("--base", required=True, help="rewired DEF, in which the listed nets have no wiring")
parser.add_argument("--routed", required=True, help="DEF in which the listed nets were routed")
parser.add_argument("--nets", required=True, help="changed nets, one a line")
parser.add_argument("--out", required=True, help="the listed nets' statements, one a line")
args = parser.parse_args()

names = [line.split()[0] for line in open(args.nets) if line.strip() and not line.startswith("#")]
_, base, _, _ = net_blocks(args.base)
_, routed, _, _ = net_blocks(args.routed)

for name in names:
    if name not in base:
        sys.exit(f"routed_nets: {name} is not a net of {args.base}")
    if name not in routed:
        sys.exit(f"routed_nets: {name} is not a regular net of {args.routed}")
    if "+ ROUTED" in base[name]:
        sys.exit(f"routed_nets: {name} still has wiring in {args.base}")
    if "+ ROUTED" not in routed[name]:
        sys.exit(f"routed_nets: {name} was not routed in {args.routed}")
    connections = lambda block: re.sub(r"\s+", " ", block.split("+ ROUTED")[0].split("+ USE")[0]).strip()
    if connections(base[name]) != connections(routed[name]):
        sys.exit(f"routed_nets: {name} has other connections in {args.routed}")

with open(args.out, "w") as out:
    for name in names:
        out.write(" ".join(routed[name].split()) + "\n")
print(f"routed_nets: {len(names)} routed nets written to {args.out}")
