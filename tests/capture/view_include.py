#!/usr/bin/env python3
import argparse
import collections
import sys

CLOCKS = ("clk", "rd_clk", "pclk")


def fail(message):
    sys.exit(f"view_include: {message}")


def read_view(path):
    chains = []
    plain = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 8:
            index, scan_in, scan_out, clock, length, inverted, spares = fields[1:]
            if int(index) != len(chains) or clock not in CLOCKS or inverted not in ("0", "1"):
                fail(f"{path}:{number}: bad chain line")
            chains.append({"clock": CLOCKS.index(clock), "length": int(length), "inverted": int(inverted),
                           "spares": int(spares), "flops": []})
        elif fields[0] in ("flop", "spare") and len(fields) == 10:
            chain, position, instance, register, bit, scan_inverted, rtl_inverted, sram, unknown = fields[1:]
            if not chains or int(chain) != len(chains) - 1 or int(position) != len(chains[-1]["flops"]):
                fail(f"{path}:{number}: flop out of order")
            if scan_inverted not in ("0", "1") or rtl_inverted not in ("0", "1") or sram not in ("0", "1") \
                    or unknown not in ("1", "2", "-"):
                fail(f"{path}:{number}: bad inversion, SRAM or unknown field")
            # A spare flop has no register, and nothing but its tied D reaches it.
            if fields[0] == "spare" and (register, bit, rtl_inverted, sram, unknown) != ("-", "-", "0", "0", "-"):
                fail(f"{path}:{number}: spare flop with a register, an inversion against it, an SRAM or an unknown")
            if fields[0] == "flop" and register == "-":
                fail(f"{path}:{number}: flop without a register")
            chains[-1]["flops"].append((instance, None if fields[0] == "spare" else register,
                                        None if bit == "-" else int(bit), int(scan_inverted), int(rtl_inverted),
                                        int(sram), 0 if unknown == "-" else int(unknown)))
        elif fields[0] == "plain" and len(fields) == 5:
            instance, register, bit, clock = fields[1:]
            if clock not in CLOCKS:
                fail(f"{path}:{number}: bad clock")
            plain.append((instance, register, None if bit == "-" else int(bit)))
        else:
            fail(f"{path}:{number}: unparsed line")
    if not chains:
        fail(f"{path}: no chains")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops for length {chain['length']}")
        listed = sum(flop[1] is None for flop in chain["flops"])
        if listed != chain["spares"]:
            fail(f"{path}: chain {index} lists {listed} spare flops for {chain['spares']}")
    return chains, plain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="scan chain view")
    parser.add_argument("output", help="testbench include to write")
    parser.add_argument("--rtl", default="rtl", help="instance name of the RTL in the testbench")
    parser.add_argument("--gates", default="gates", help="instance name of the netlist in the testbench")
    args = parser.parse_args()

    chains, plain = read_view(args.view)
    longest = max(chain["length"] for chain in chains)
    registers = collections.defaultdict(list)
    widest = 1
    for index, chain in enumerate(chains):
        for position, (_, register, bit, _, _, _, _) in enumerate(chain["flops"]):
            if register is None:
                continue
            registers[register].append((bit, index, position))
            if bit is not None:
                widest = max(widest, bit + 1)

    out = []
    out.append(f"localparam int VIEW_CHAINS = {len(chains)};")
    out.append(f"localparam int VIEW_LONGEST = {longest};")
    out.append(f"localparam int VIEW_WIDEST = {max(widest, 1024)};")
    out.append(f"localparam int VIEW_FLOPS = {sum(len(chain['flops']) for chain in chains)};")
    out.append(f"localparam int VIEW_SPARES = {sum(chain['spares'] for chain in chains)};")
    out.append("localparam int VIEW_LENGTH [VIEW_CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};")
    out.append("localparam int VIEW_CLOCK [VIEW_CHAINS] = '{" + ", ".join(str(chain["clock"]) for chain in chains) + "};")
    out.append("localparam bit VIEW_OUT_INVERTED [VIEW_CHAINS] = '{" +
               ", ".join(str(chain["inverted"]) for chain in chains) + "};")
    out.append("")

    # STATE AND FLOP TABLE
    for name in ("value", "expected", "loaded", "unloaded"):
        out.append(f"logic  {name:<18} [VIEW_CHAINS][VIEW_LONGEST];")
    out.append("bit    view_scan_inverted [VIEW_CHAINS][VIEW_LONGEST];")
    out.append("bit    view_rtl_inverted  [VIEW_CHAINS][VIEW_LONGEST];")
    out.append("bit    view_sram          [VIEW_CHAINS][VIEW_LONGEST];")
    out.append("bit    view_spare         [VIEW_CHAINS][VIEW_LONGEST];")
    out.append("int    view_unknown       [VIEW_CHAINS][VIEW_LONGEST];")
    out.append("string view_name          [VIEW_CHAINS][VIEW_LONGEST];")
    out.append("")
    out.append("task automatic view_setup();")
    for index, chain in enumerate(chains):
        for position, (instance, register, _, scan_inverted, rtl_inverted, sram, unknown) in enumerate(chain["flops"]):
            out.append(f"  view_name[{index}][{position}] = \"{instance}\";")
            if register is None:
                out.append(f"  view_spare[{index}][{position}] = 1'b1;")
            if scan_inverted:
                out.append(f"  view_scan_inverted[{index}][{position}] = 1'b1;")
            if rtl_inverted:
                out.append(f"  view_rtl_inverted[{index}][{position}] = 1'b1;")
            if sram:
                out.append(f"  view_sram[{index}][{position}] = 1'b1;")
            if unknown:
                out.append(f"  view_unknown[{index}][{position}] = {unknown};")
    out.append("endtask")
    out.append("")

    # RTL REGISTERS
    # Vectors go through a wide copy, since a flat bit index does not select one bit of a
    # packed array or struct.
    out.append("task automatic view_deposit_rtl();")
    out.append("  logic [VIEW_WIDEST-1:0] bits;")
    for register, bits in registers.items():
        reference = f"{args.rtl}.{register}"
        if bits[0][0] is None:
            if len(bits) != 1:
                fail(f"{register} is named without a bit by {len(bits)} flops")
            _, index, position = bits[0]
            out.append(f"  {reference} = value[{index}][{position}];")
            continue
        out.append(f"  bits = {reference};")
        for bit, index, position in bits:
            if bit is None:
                fail(f"{register} is named both with and without a bit")
            out.append(f"  bits[{bit}] = value[{index}][{position}];")
        out.append(f"  {reference} = type({reference})'(bits);")
    out.append("endtask")
    out.append("")
    out.append("task automatic view_read_rtl();")
    out.append("  logic [VIEW_WIDEST-1:0] bits;")
    for register, bits in registers.items():
        reference = f"{args.rtl}.{register}"
        if bits[0][0] is None:
            _, index, position = bits[0]
            out.append(f"  expected[{index}][{position}] = {reference};")
            continue
        out.append(f"  bits = {reference};")
        for bit, index, position in bits:
            out.append(f"  expected[{index}][{position}] = bits[{bit}];")
    out.append("endtask")
    out.append("")

    # NETLIST FLOPS
    # Each flop is named once in the netlist, so a flop of the view that the netlist lacks
    # stops the build. QN carries the complement of the stored value.
    out.append("task automatic view_read_netlist();")
    for index, chain in enumerate(chains):
        for position, (instance, _, _, _, _, _, _) in enumerate(chain["flops"]):
            out.append(f"  loaded[{index}][{position}] = ~{args.gates}.\\{instance} .QN;")
    out.append("endtask")

    # FLOPS OUTSIDE THE CHAINS
    # They start unknown in both designs, as the tester sees them. The netlist's flop is
    # set through the state variable of its cell model.
    out.append("")
    out.append("task automatic view_unknown_plain();")
    out.append("  logic [VIEW_WIDEST-1:0] bits;")
    for instance, register, bit in plain:
        out.append(f"  {args.gates}.\\{instance} .IQN = 1'bx;")
        reference = f"{args.rtl}.{register}"
        if bit is None:
            out.append(f"  {reference} = 1'bx;")
        else:
            out.append(f"  bits = {reference};")
            out.append(f"  bits[{bit}] = 1'bx;")
            out.append(f"  {reference} = type({reference})'(bits);")
    out.append("endtask")

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"{args.output}: {len(chains)} chains, {sum(len(c['flops']) for c in chains)} flops "
          f"({sum(c['spares'] for c in chains)} spare), {len(registers)} registers")


if __name__ == "__main__":
    main()
