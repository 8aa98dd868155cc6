#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lefs, read_settings  # noqa: E402
from netlist import CLOCK_GATE, FLOP, SCAN_FLOP, TIE, Netlist, NetlistError  # noqa: E402

# Names that the clock tree step gives its buffers and inverters.
CLOCK_TREE = re.compile(r"^(clkbuf_|clkinv_|clkload)")
HOLD = re.compile(r"^hold")
SPARE = re.compile(r"^spare_\d+_")
# The signed-off figure has four decimals, so a difference above this is no rounding.
TOLERANCE = 0.01

KINDS = [
    ("flops_plain", "flops, plain"),
    ("flops_scan", "flops, scan"),
    ("clock_gates", "clock gates"),
    ("hold_mux", "hold multiplexers of gated groups"),
    ("logic", "other logic"),
    ("ties", "tie cells"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("hold_buffers", "hold buffers"),
    ("repair", "repair buffers and inverters"),
    ("spares", "spare groups (gates, flops, ties)"),
]


class AreaError(Exception):
    pass


def prefix(name):
    if "." in name:
        return "(hierarchical name)"
    match = re.match(r"^(.*?[A-Za-z_])\d*$", name)
    return match.group(1) if match else name


def hold_multiplexers(netlist):
    """Cells that drive a flop's D pin (through buffers) and read that flop's own output,
    directly or through one inverter, each with whether the flop sits behind a clock gate."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if not FLOP.match(master) or "D" not in pins:
            continue
        gated = netlist.clock_gate(pins["CLK"]) is not None
        own = {(name, pin) for pin in ("Q", "QN") if pin in pins}
        cell, _ = netlist.source(pins["D"], through_inverters=False)
        if cell is None or cell not in netlist.cells:
            continue
        cell_master = netlist.master(cell)
        if FLOP.match(cell_master) or CLOCK_GATE.match(cell_master) or netlist.is_inverter(cell):
            continue
        if netlist.macros[cell_master].get("class") == "BLOCK":
            continue
        for pin, net in netlist.cells[cell][1].items():
            if net is None or netlist.macros[cell_master]["pins"][pin] != "INPUT":
                continue
            driver = netlist.source(net, through_inverters=False)
            if driver[0] in netlist.cells and netlist.is_inverter(driver[0]):
                driver = netlist.source(netlist.input_net(driver[0]), through_inverters=False)
            if driver in own:
                found[cell] = found.get(cell, False) or gated
                break
    return found


def scan_twin(master, pattern):
    match = re.match(r"^DFFHQN?x(\d+)_", master)
    return pattern.replace("%", match.group(1)) if match else master


class Measure:
    def __init__(self, netlist, lefs):
        self.netlist = netlist
        self.lefs = lefs
        self.count = Counter()
        self.area = defaultdict(float)
        self.repair = Counter()
        self.repair_area = defaultdict(float)
        self.macros = 0
        self.physical = Counter()
        self.free_mux = []
        self.resized = defaultdict(lambda: [0, 0.0, 0, 0.0, 0])
        self.new_logic = Counter()
        self.new_logic_area = defaultdict(float)

    def cell_area(self, master):
        width, height = self.lefs[master]["size"]
        return width * height

    def add(self, kind, area):
        self.count[kind] += 1
        self.area[kind] += area

    @property
    def total(self):
        return sum(self.area.values())

    @property
    def cells(self):
        return sum(count for kind, count in self.count.items() if kind != "upsized")


def classify(netlist, lefs, synthesized=None, scan_pattern=None):
    """Area by kind. For a routed netlist, the cells that synthesis made count at their
    synthesized master (a flop at its scan twin), and resizing goes to 'upsized'."""
    measure = Measure(netlist, lefs)
    muxes = hold_multiplexers(netlist)
    measure.free_mux = [cell for cell, gated in muxes.items() if not gated]
    for name, (master, _) in netlist.cells.items():
        lef_class = lefs[master].get("class", "")
        if lef_class.startswith("BLOCK"):
            measure.macros += 1
            continue
        if lef_class not in ("CORE", "CORE TIELOW", "CORE TIEHIGH"):
            measure.physical[lef_class] += 1
            continue
        area = measure.cell_area(master)
        existing = synthesized is not None and name in synthesized.cells
        if existing:
            old_master = synthesized.master(name)
            if FLOP.match(old_master) and SCAN_FLOP.match(master):
                old_master = scan_twin(old_master, scan_pattern)
            old_area = measure.cell_area(old_master)
            if old_master != master:
                delta = area - old_area
                measure.count["upsized"] += 1
                measure.area["upsized"] += delta
            area = old_area

        if SPARE.match(name):
            kind = "spares"
        elif FLOP.match(master):
            kind = "flops_scan" if SCAN_FLOP.match(master) else "flops_plain"
        elif CLOCK_GATE.match(master):
            kind = "clock_gates"
        elif TIE.match(master):
            kind = "ties"
        elif synthesized is None or existing:
            kind = "hold_mux" if muxes.get(name) else "logic"
        elif HOLD.match(name):
            kind = "hold_buffers"
        elif CLOCK_TREE.match(name):
            kind = "clock_tree"
        elif netlist.is_buffer(name) or netlist.is_inverter(name):
            kind = "repair"
            measure.repair[prefix(name)] += 1
            measure.repair_area[prefix(name)] += area
        else:
            kind = "logic"
            measure.new_logic[prefix(name)] += 1
            measure.new_logic_area[prefix(name)] += area

        if existing and old_master != master:
            entry = measure.resized[kind]
            if delta > 0:
                entry[0] += 1
                entry[1] += delta
            elif delta < 0:
                entry[2] += 1
                entry[3] += delta
            else:
                entry[4] += 1
        measure.add(kind, area)
    return measure


def read_figures(path, def_path):
    report = json.load(open(path))
    figures = report.get("figures", {})
    for key in ("cell_area_um2", "placed_cells", "synth_cells"):
        if key not in figures:
            raise AreaError(f"{path}: no figure {key}")
    if def_path:
        inputs = report.get("inputs", {})
        recorded = inputs.get(os.path.normpath(def_path), inputs.get("build/layout/final.def"))
        digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
        if recorded != digest:
            raise AreaError(f"{path} was not made from {def_path} (its final.def has another checksum)")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area by kind at synthesis and after routing.")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--routed", required=True, help="routed netlist")
    parser.add_argument("--signoff", required=True, help="sign-off report.json of the routed design")
    parser.add_argument("--def", dest="def_path", help="final DEF that the sign-off report must have read")
    parser.add_argument("--lef", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--config", required=True, help="flow settings, for the scan flop master")
    parser.add_argument("--reference", help="netlist that sign-off's synth_cells counts, where an ECO's patched RTL "
                        "and not --synth is the reference of its equivalence check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lefs = read_lefs(args.lef)
        if not lefs:
            raise AreaError(f"{args.lef}: no LEF macro read")
        scan_pattern = read_settings(args.config).get("SCAN_FLOP_MASTER")
        if not scan_pattern:
            raise AreaError(f"{args.config}: no SCAN_FLOP_MASTER")
        figures = read_figures(args.signoff, args.def_path)
        synthesized = Netlist(args.synth, lefs)
        routed = Netlist(args.routed, lefs)
        before = classify(synthesized, lefs)
        after = classify(routed, lefs, synthesized, scan_pattern)
        reference = classify(Netlist(args.reference, lefs), lefs) if args.reference else before
    except (AreaError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"area report: {error}")
        return 1

    failures = []
    if abs(after.total - figures["cell_area_um2"]) > TOLERANCE:
        failures.append(f"routed standard-cell area {after.total:.4f} um2 is not sign-off's cell_area_um2 "
                        f"{figures['cell_area_um2']:.4f} um2")
    if after.cells != figures["placed_cells"]:
        failures.append(f"routed standard cells {after.cells} are not sign-off's placed_cells {figures['placed_cells']}")
    if reference.cells != figures["synth_cells"]:
        failures.append(f"standard cells {reference.cells} of {args.reference or args.synth} are not sign-off's "
                        f"synth_cells {figures['synth_cells']}")

    lines = [
        f"Synthesized netlist {os.path.abspath(args.synth)}",
        f"Routed netlist      {os.path.abspath(args.routed)}",
        f"Sign-off report     {os.path.abspath(args.signoff)}",
    ] + ([f"Sign-off reference  {os.path.abspath(args.reference)} ({reference.cells} cells)"] if args.reference else []) + [
        "",
        "Standard-cell area by kind (um2), from the LEF sizes. Sign-off's cell_area_um2 counts ties and",
        "leaves out taps and fillers, which the netlists do not hold. In the routed column a cell that",
        "synthesis made counts at its synthesized master (a flop at its scan twin), and the change of",
        "master that the layout made stands in 'upsized'.",
        "",
        f"{'kind':<36} {'cells':>8} {'um2':>10} {'cells':>8} {'um2':>10} {'change':>9}",
        f"{'':<36} {'synthesis':>19} {'routed':>19}",
    ]
    for kind, label in KINDS + [("upsized", "upsized (net of all resizing)")]:
        lines.append(f"{label:<36} {before.count[kind]:>8} {before.area[kind]:>10.2f} "
                     f"{after.count[kind]:>8} {after.area[kind]:>10.2f} {after.area[kind] - before.area[kind]:>+9.2f}")
    lines.append(f"{'total':<36} {before.cells:>8} {before.total:>10.2f} {after.cells:>8} {after.total:>10.2f} "
                 f"{after.total - before.total:>+9.2f}")
    lines.append(f"{'sign-off':<36} {figures['synth_cells']:>8} {'':>10} {figures['placed_cells']:>8} "
                 f"{figures['cell_area_um2']:>10.2f}")
    lines.append(f"Macros: {before.macros} synthesized, {after.macros} routed (not counted).")
    for measure, label in ((before, "synthesized"), (after, "routed")):
        if measure.physical:
            lines.append(f"Physical-only cells in the {label} netlist (not counted): {dict(measure.physical)}")

    lines += ["", "Repair buffers and inverters by instance name prefix (input and output are the port buffers,",
              "scan_en_tree_ the scan enable tree of placement)", f"{'prefix':<24} {'cells':>8} {'um2':>10}"]
    for name, count in sorted(after.repair.items(), key=lambda item: -item[1]):
        lines.append(f"{name:<24} {count:>8} {after.repair_area[name]:>10.2f}")

    lines += ["", "Resized cells by kind (routed against synthesized master)",
              f"{'kind':<36} {'up':>6} {'um2':>9} {'down':>6} {'um2':>9} {'same area':>9}"]
    for kind, label in KINDS:
        if kind in after.resized:
            up, up_area, down, down_area, same = after.resized[kind]
            lines.append(f"{label:<36} {up:>6} {up_area:>+9.2f} {down:>6} {down_area:>+9.2f} {same:>9}")
    removed = [name for name in synthesized.cells if name not in routed.cells]
    removed_area = sum(before.cell_area(synthesized.master(name)) for name in removed)
    lines.append(f"Synthesized cells that the layout removed: {len(removed)} ({removed_area:.2f} um2).")
    new_logic = ", ".join(f"{name} {count} ({after.new_logic_area[name]:.2f} um2)"
                          for name, count in after.new_logic.most_common())
    lines.append(f"New cells in other logic, by prefix: {new_logic or 'none'}.")

    lines += ["",
              "A hold multiplexer is the cell that drives the D pin of a flop behind a clock gate, through",
              "buffers only, and has an input on that flop's own Q or QN, directly or through one inverter",
              "(buffers on either side are followed). The gate is found by tracing the flop's clock pin",
              "back through buffers and inverters to an ICG. The same shape in front of free flops (load",
              "multiplexers) stays in other logic:"]
    for measure, label in ((before, "synthesis"), (after, "routed")):
        area = sum(measure.cell_area(measure.netlist.master(cell)) for cell in measure.free_mux)
        lines.append(f"  {label}: {len(measure.free_mux)} cells, {area:.2f} um2 at their present masters")

    lines.append("")
    if failures:
        lines += [f"FAIL: {failure}" for failure in failures]
    else:
        lines.append(f"PASS: the routed total matches sign-off's cell_area_um2 within {TOLERANCE} um2, "
                     "and both cell counts match")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
