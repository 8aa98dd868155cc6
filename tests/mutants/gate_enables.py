#!/usr/bin/env python3
import argparse
import json
import sys

FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$dffe": "$dffe", "$adffe": "$adffe"}
ONE = format(1, "032b")


class ModelError(Exception):
    pass


def top_module(design):
    tops = [name for name, module in design["modules"].items()
            if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        raise ModelError(f"expected one top module, found {len(tops)}")
    return tops[0]


def single_bit(cell_name, cell, pin):
    bits = cell["connections"].get(pin)
    if bits is None or len(bits) != 1:
        raise ModelError(f"gate {cell_name}: pin {pin} is not one bit wide")
    return bits[0]


def describe(cell_type, gate_cell):
    if cell_type == gate_cell:
        return "another clock gate"
    if cell_type.startswith("$mem"):
        return "a memory"
    if not cell_type.startswith("$"):
        return f"a pin of the instance of {cell_type}"
    return f"a {cell_type} cell"


def convert(design, gate_cell):
    top_name = top_module(design)
    top = design["modules"][top_name]
    cells = top["cells"]

    for name, module in design["modules"].items():
        if name != top_name and any(cell["type"] == gate_cell for cell in module["cells"].values()):
            raise ModelError(f"module {name} holds a {gate_cell} outside the flattened top")

    # LOADS OF EVERY BIT
    loads = {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            raise ModelError(f"cell {cell_name} ({cell['type']}) has no port directions")
        for pin, bits in cell["connections"].items():
            if directions.get(pin) != "output":
                for bit in bits:
                    loads.setdefault(bit, []).append((cell_name, pin))
    top_outputs = {bit for port in top["ports"].values()
                   if port["direction"] != "input" for bit in port["bits"]}

    next_bit = 1 + max(bit for net in top["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def add_cell(name, cell_type, width_pins, connections):
        if name in cells:
            raise ModelError(f"cell name {name} is taken")
        cells[name] = {
            "hide_name": 1,
            "type": cell_type,
            "parameters": {f"{pin}_WIDTH": ONE for pin in width_pins} | {"A_SIGNED": "0" * 32, "B_SIGNED": "0" * 32},
            "attributes": {},
            "port_directions": {pin: ("output" if pin == "Y" else "input") for pin in connections},
            "connections": connections,
        }
        if cell_type == "$not":
            del cells[name]["parameters"]["B_WIDTH"], cells[name]["parameters"]["B_SIGNED"]

    gates = sorted(name for name, cell in cells.items() if cell["type"] == gate_cell)
    moved_cells = 0
    moved_bits = 0

    for gate_name in gates:
        gate = cells[gate_name]
        clock = single_bit(gate_name, gate, "CLK")
        enable = single_bit(gate_name, gate, "ENA")
        test_enable = single_bit(gate_name, gate, "SE")
        gated = single_bit(gate_name, gate, "GCLK")
        if not isinstance(gated, int):
            raise ModelError(f"gate {gate_name}: GCLK is tied to a constant")
        if gated in top_outputs:
            raise ModelError(f"gate {gate_name}: GCLK reaches an output port of {top_name}")

        # ENABLE OF THE GATE
        # The cell latches ENA | SE while CLK is low, so with every input synchronous to CLK
        # the flops behind it load exactly on the edges where ENA | SE is high.
        gate_enable = new_bit()
        add_cell(f"$gate_enable${gate_name}", "$or", ["A", "B", "Y"],
                 {"A": [enable], "B": [test_enable], "Y": [gate_enable]})
        top["netnames"][f"{gate_name}.enable"] = {"hide_name": 0, "bits": [gate_enable], "attributes": {}}

        # FLOPS BEHIND THE GATE
        for cell_name, pin in loads.get(gated, []):
            cell = cells[cell_name]
            if cell_name == gate_name:
                raise ModelError(f"gate {gate_name}: GCLK feeds the gate itself")
            if cell["type"] not in FLOPS or pin != "CLK":
                raise ModelError(f"gate {gate_name}: GCLK drives pin {pin} of {cell_name}, "
                                 f"{describe(cell['type'], gate_cell)}")
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                raise ModelError(f"gate {gate_name}: {cell_name} loads on the falling edge")

            flop_enable = gate_enable
            if "EN" in cell["connections"]:
                own = cell["connections"]["EN"][0]
                if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                    inverted = new_bit()
                    add_cell(f"$gate_enable_not${cell_name}", "$not", ["A", "Y"], {"A": [own], "Y": [inverted]})
                    own = inverted
                flop_enable = new_bit()
                add_cell(f"$gate_enable_and${cell_name}", "$and", ["A", "B", "Y"],
                         {"A": [gate_enable], "B": [own], "Y": [flop_enable]})

            cell["type"] = FLOPS[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = ONE
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = [flop_enable]
            cell["connections"]["CLK"] = [clock]
            moved_cells += 1
            moved_bits += len(cell["connections"]["Q"])

        del cells[gate_name]

    # ONE CLOCK LEFT
    # The solver then steps every flop on every step, so a second clock would be merged silently.
    clocks = {}
    for cell_name, cell in cells.items():
        for pin in ("CLK", "RD_CLK", "WR_CLK"):
            if pin in cell["connections"] and cell["type"].startswith("$"):
                bits = cell["connections"][pin]
                if pin != "CLK":
                    enabled = cell["parameters"][f"{pin}_ENABLE"]
                    bits = [bit for bit, used in zip(bits, reversed(enabled)) if used == "1"]
                for bit in bits:
                    clocks.setdefault(bit, cell_name)
    if len(clocks) > 1:
        names = {bit: name for name, net in top["netnames"].items() for bit in net["bits"]}
        listed = ", ".join(f"{names.get(bit, bit)} (at {cell})" for bit, cell in clocks.items())
        raise ModelError(f"more than one clock is left: {listed}")

    design["modules"] = {name: module for name, module in design["modules"].items() if name != gate_cell}
    return len(gates), moved_cells, moved_bits


def main():
    parser = argparse.ArgumentParser(description="Clock gate cells of a flattened netlist as flip-flop enables")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--cell", default="ICGx1_ASAP7_75t_L")
    args = parser.parse_args()

    with open(args.input) as handle:
        design = json.load(handle)
    try:
        gates, moved_cells, moved_bits = convert(design, args.cell)
    except ModelError as error:
        # Yosys's exec logs stdout alone, so the message goes to both
        print(f"ERROR: gate enables: {error}")
        print(f"ERROR: gate enables: {error}", file=sys.stderr)
        return 1
    if gates == 0:
        print(f"ERROR: gate enables: no {args.cell} in the design")
        return 1

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"gate enables: {gates} gates, {moved_cells} flop cells ({moved_bits} bits) on the gate clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
