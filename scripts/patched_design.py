#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description="design description with patched copies of the RTL and bench")
parser.add_argument("design")
parser.add_argument("--copies", required=True, help="folder that holds the patched rtl/ and tb/")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        copy = os.path.join(args.copies, path)
        if not os.path.isfile(copy):
            sys.exit(f"patched_design: {copy} is missing")
        return copy
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
