#!/usr/bin/env python3
import argparse
import re

SPARE_FLOP = re.compile(r"^\s*SDFH\w+\s+(spare_\d+_flop)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="testbench include to write")
    parser.add_argument("--netlist", help="netlist whose spare flops are checked; the RTL has none")
    args = parser.parse_args()

    flops = SPARE_FLOP.findall(open(args.netlist).read()) if args.netlist else []
    if len(set(flops)) != len(flops):
        raise SystemExit(f"spare_checks: {args.netlist} names a spare flop twice")

    out = [f"localparam int SPARE_FLOPS = {len(flops)};", ""]
    for flop in flops:
        out.append("initial begin")
        out.append(f"  @(posedge dut.{flop}.CLK);")
        out.append(f"  #1 check_spare(~dut.{flop}.QN, \"{flop}\", 1'b1);")
        out.append("end")
        out.append("")
    out.append("task automatic check_spares_held();")
    for flop in flops:
        out.append(f"  check_spare(~dut.{flop}.QN, \"{flop}\", 1'b0);")
    out.append("endtask")

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"{args.output}: {len(flops)} spare flops")


if __name__ == "__main__":
    main()
