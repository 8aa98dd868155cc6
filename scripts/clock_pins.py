#!/usr/bin/env python3
import argparse
import re
import sys

ROW = re.compile(r"^(\S+)\s+(clk|rd_clk|pclk)\s+([-+0-9. ]+)$")
MEANS = re.compile(r"^(clk|rd_clk|pclk)\s+(slow|fast)\s+(\d+)\s+([0-9.]+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)$")


def main():
    parser = argparse.ArgumentParser(description="Hold the SRAM clock pins of a clock gate report to their register means.")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--max-offset", type=float, required=True, help="ps either side of the register mean at SS")
    parser.add_argument("--max-read-mean", type=float, required=True, help="ps, rd_clk read port mean at SS, midway")
    args = parser.parse_args()

    failures = 0
    for path in args.reports:
        pins = 0
        read_mean = None
        for line in open(path):
            match = ROW.match(line.strip())
            if match and len(match.group(3).split()) == 9:
                pins += 1
                offset = float(match.group(3).split()[3])
                if abs(offset) > args.max_offset:
                    failures += 1
                    print(f"{path}: {match.group(1)} ({match.group(2)}) is {offset:+.1f} ps from its register mean at SS")
            match = MEANS.match(line.strip())
            if match and match.group(1) == "rd_clk" and match.group(2) == "slow":
                read_mean = float(match.group(7))
        if pins == 0 or read_mean is None:
            sys.exit(f"{path}: no SRAM pin rows or no rd_clk mean at the slow corner read")
        if read_mean > args.max_read_mean:
            failures += 1
            print(f"{path}: the read port's rd_clk mean is {read_mean:.1f} ps at SS, above {args.max_read_mean:.1f}")
        print(f"{path}: {pins} SRAM pins, rd_clk read port mean {read_mean:.1f} ps at SS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
