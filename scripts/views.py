#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

SUPPLY_LAYERS = ("M8", "M9")


def read_stripes(path):
    site = None
    stripes = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "site":
            site = words[1]
        elif words and words[0] == "stripe":
            stripes.append(tuple(float(value) for value in words[2:6]))
    return site, sorted(stripes)


def cut_stripes(rect, stripes):
    x0, y0, x1, y1 = rect
    pieces = []
    left = x0
    for sx0, sy0, sx1, sy1 in stripes:
        if sx1 <= left or sx0 >= x1:
            continue
        if sy0 > y0 or sy1 < y1:
            raise ValueError(f"stripe {sx0} to {sx1} does not span the obstruction {rect}")
        if sx0 > left:
            pieces.append((left, y0, sx0, y1))
        left = max(left, sx1)
    if left < x1:
        pieces.append((left, y0, x1, y1))
    return pieces


def open_lef(args):
    site, stripes = read_stripes(args.stripes)
    if site is None or not stripes:
        print(f"FAIL {args.stripes} lists no site or no M7 stripe")
        return 1

    output = ["# M7 reservation opened by scripts/views.py"]
    layer = None
    in_obstructions = False
    sized = False
    opened = 0
    for line in open(args.raw).read().splitlines():
        words = line.split()
        if words[:1] == ["SIZE"] and not sized:
            output.append(line)
            output.append(f"  SITE {site} ;")
            sized = True
            continue
        if words == ["OBS"]:
            in_obstructions = True
        elif in_obstructions and words == ["END"]:
            in_obstructions = False
        elif in_obstructions and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer in SUPPLY_LAYERS:
                continue
        elif in_obstructions and words[:1] == ["RECT"]:
            if layer in SUPPLY_LAYERS:
                continue
            if layer == "M7":
                rect = tuple(float(value) for value in words[1:5])
                indent = line[:len(line) - len(line.lstrip())]
                for piece in cut_stripes(rect, stripes):
                    output.append(f"{indent}RECT  {' '.join(f'{value:g}' for value in piece)} ;")
                opened += 1
                continue
        output.append(line)

    if not sized or opened == 0:
        print(f"FAIL {args.raw} has no SIZE or no M7 obstruction")
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(output) + "\n")
    print(f"{args.out}: site {site}, {len(stripes)} M7 stripes opened, no obstruction on {' '.join(SUPPLY_LAYERS)}")
    return 0


def read_model(path):
    text = open(path).read()
    figures = {}
    for key in ("area", "cell_leakage_power", "nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key} : ([-0-9.eE]+);", text)
        figures[key] = float(match.group(1)) if match else None
    return figures


# The sign-off report names the stream that it judged by its digest.
def signoff_status(report_path, layout):
    if not report_path or not os.path.exists(report_path):
        return "No sign-off report was found for this layout, so these views are not signed off."
    report = json.load(open(report_path))
    judged = [digest for name, digest in report.get("inputs", {}).items() if name.endswith("final.gds")]
    digest = hashlib.sha256(open(os.path.join(layout, "final.gds"), "rb").read()).hexdigest()
    if judged != [digest]:
        return f"The sign-off report ``{report_path}`` judged another layout, so these views are not signed off."
    verdict = report.get("verdict", "none")
    text = f"Sign-off (signoff {report.get('version', '?')}) ended SIGNOFF {verdict} on this layout"
    if report.get("not_run"):
        text += ", with " + ", ".join(report["not_run"]) + " not run"
    if verdict != "PASS" or report.get("not_run"):
        return text + ", so these views are not signed off."
    return text + "."


# MODE:CORNER=PATH
def split_item(item):
    key, path = item.split("=", 1)
    mode, corner = key.split(":", 1)
    return mode, corner, path


def figure(value, spec):
    return None if value is None else format(value, spec)


def table_row(*cells):
    """One row of a list table, with 'none' for a figure that is missing."""
    text = ["none" if cell is None else cell for cell in cells]
    return [f"   * - {text[0]}"] + [f"     - {cell}" for cell in text[1:]]


def write_notes(args):
    models = []
    for item in args.model:
        mode, corner, path = split_item(item)
        models.append((mode, corner, read_model(path)))
    modes = list(dict.fromkeys(mode for mode, _, _ in models))
    worst = {}
    for item in args.worst:
        mode, corner, path = split_item(item)
        for line in open(path):
            words = line.replace("{", "").replace("}", "").split()
            if len(words) == 4:
                worst[(mode, corner, words[0])] = (float(words[1]), words[2], words[3])
            elif len(words) == 2:
                worst[(mode, corner, words[0])] = float(words[1])
    port_hold = {}
    for item in args.port_hold:
        mode, corner, path = split_item(item)
        timed = [(hold[0], port, hold[2]) for port, hold in read_port_hold(path).items() if hold is not None]
        port_hold[(mode, corner)] = min(timed) if timed else None
    estimated = {mode: {} for mode in modes}
    for item in args.sram_ports:
        mode, _, path = split_item(item)
        for line in open(path):
            words = line.split()
            if words:
                estimated.setdefault(mode, {}).setdefault(words[0], set()).update(words[1:])

    lines = [
        "pdcch_tx hand-off views",
        "=======================",
        "",
        f"These views were built by ``make views`` from the routed layout in ``{args.layout}``, at commit {args.commit}.",
        signoff_status(args.signoff_report, args.layout),
        "",
        "Files",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Content",
        "   * - pdcch_tx.gds",
        "     - merged stream of the final layout",
        "   * - pdcch_tx.lef",
        "     - abstract: size, site, signal pins, supply pins on the M8 and M9 straps, obstructions",
        "   * - pdcch_tx_slow.lib, pdcch_tx_typ.lib, pdcch_tx_fast.lib",
        "     - timing model of the func mode, one corner each",
    ]
    for mode in modes:
        if mode != "func":
            lines += [
                f"   * - pdcch_tx_{mode}_slow.lib, pdcch_tx_{mode}_typ.lib, pdcch_tx_{mode}_fast.lib",
                f"     - timing model of the {mode} mode, one corner each",
            ]
    lines += [
        "   * - pdcch_tx.v, pdcch_tx_physical.v",
        "     - final netlist without and with taps, fillers and decaps (the second with supply connections)",
        "   * - pdcch_tx_slow.spef, pdcch_tx_typ.spef, pdcch_tx_fast.spef",
        "     - parasitics of the routed block",
        f"   * - {', '.join(f'pdcch_tx_{mode}.sdc' for mode in modes)}",
        "     - block constraints with the port budgets resolved",
        "",
        "Timing models",
        "-------------",
        "",
        "Each model was written in a session of its own, with only its corner's libraries loaded, from its mode's SDC of this folder without its set_driving_cell lines.",
        "Ports therefore see an ideal input transition, and no driving cell is counted into any arc.",
        "Every model describes the cell pdcch_tx, and its library is named after its file (pdcch_tx_slow for func, pdcch_tx_shift_slow for shift, and so on), so a top loads the models of the mode that it times.",
        "The area of each model is the die's, which the block takes at the top, and its leakage is the total of every cell and macro at that corner.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Mode",
        "     - Corner",
        "     - Voltage (V)",
        "     - Temperature (C)",
        "     - Die area (um2)",
        "     - Cell area (um2)",
        "     - Leakage (uW)",
    ]
    for mode, corner, figures in models:
        leakage = figures["cell_leakage_power"]
        lines += table_row(mode, corner, figure(figures["nom_voltage"], "g"), figure(figures["nom_temperature"], "g"),
                           figure(figures["area"], ".1f"), figure(worst.get((mode, corner, "cells")), ".1f"),
                           figure(None if leakage is None else leakage / 1e6, ".1f"))
    lines += [
        "",
        "With the same constraints, the routed block itself has these worst paths in each mode and at each corner:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Mode",
        "     - Corner",
        "     - Setup slack (ps)",
        "     - Hold slack (ps)",
        "     - Worst hold path",
    ]
    for mode, corner, figures in models:
        setup = worst.get((mode, corner, "max"))
        hold = worst.get((mode, corner, "min"))
        lines += table_row(mode, corner, figure(setup and setup[0], ".1f"), figure(hold and hold[0], ".1f"),
                           hold and f"{hold[1]} to {hold[2]}")
    lines += [
        "",
        "Input hold",
        "----------",
        "",
        "Each input switches with an ideal edge at the early clock arrival of its reference register, as the block's SDC budgets it.",
        "The worst input hold of the routed block under the models' constraints is:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Mode",
        "     - Corner",
        "     - Hold slack (ps)",
        "     - Input",
        "     - First register",
    ]
    for mode, corner, _ in models:
        worst_input = port_hold.get((mode, corner))
        lines += table_row(mode, corner, figure(worst_input and worst_input[0], ".2f"), worst_input and worst_input[1],
                           worst_input and worst_input[2].rsplit(":", 1)[0])
    lines += [
        "",
        "``make views-check`` reads the same figure from the models themselves and fails where an input's hold slack is below 0 in any mode at any corner.",
        "Sign-off times the ports with the driving cell of the block's SDC, so its hold slack at the ports can differ from these.",
        "",
        "The clock-to-output arcs hold no OCV derate of their own, and the setup and hold arcs already contain the block's derated internal paths.",
        "``make views-check`` compares the models of every mode with flat timing while the block's derates (0.95 early, 1.05 late) apply to the model cell, as the SDC of each mode sets them.",
        "A top that reads the models must derate the cell the same way.",
        "scan_en and scan_mode are held by case analysis (scan_en at 0 in func, capture and at_speed and at 1 in shift, scan_mode at 0 in func and at 1 in the test modes), so no model has arcs for them, and the top must hold them at the same values.",
        "The reset inputs (rst_n, rd_rst_n, presetn) have setup arcs to their own clocks that include the clock tree.",
        "The block's own bound on them (one period from the port, without clock latency) is not in the model, so the top must keep its own bound on each reset.",
        "",
        "In shift every clock port carries the 10 ns test clock.",
        "Each scan_in has setup and hold arcs to its chain's clock and each scan_out has a clock-to-output arc from it (chains 0 to 21 on clk, 22 on rd_clk, 23 on pclk).",
        "The other ports keep the budgets of the shift SDC, which are those of func.",
        "With scan_mode at 1 the raw resets gate the handshake and read outputs, so the shift models also have combinational arcs from rst_n to dci_ready, from presetn to apb_pready and apb_pslverr, and from rd_rst_n to map_rd_data and map_slot_ready.",
        "The shift SDC holds the test enable (SE) of every clock gate at 0 besides the released shift constraints.",
        "OpenSTA otherwise passes only the falling clock edge through a gate whose SE is held at 1, and leaves every register behind one untimed.",
        "A top that times the block flat in shift must read that SDC or hold the same pins.",
        "",
        "In capture every clock port carries the 10 ns test clock, and the descriptor, read and scan ports have 3 ns of outside delay each way and the APB ports 4 ns.",
        "The raw resets are bounded to one test period without a hold check, so the capture models have setup arcs for them and no hold arcs, and the same combinational arcs from each reset to the outputs that it gates as the shift models.",
        "In at_speed the clocks keep their functional periods and the ports the func budgets (100 ps on the scan ports).",
        "The resets are held inactive by case analysis, so the at_speed models have no arcs for them, and the top must hold them at 1.",
        "Only one clock captures in a test pattern, so paths between the clocks carry no hold check in either test mode.",
        "",
        "Estimates",
        "---------",
        "",
        "The SRAMs (fakeram7_128x64, fakeregfile_128x64) have a typical view only, which every corner uses with a derate of 10%.",
        "The leakage of every corner rests on those views, most of it being the macros' own, so it is an estimate.",
    ]
    for mode in modes:
        ports = estimated.get(mode, {})
        if ports:
            lines += [
                "",
                f"In the {mode} models, the arcs of these ports, whose worst path starts or ends at an SRAM at some corner, are estimates as well:",
                "",
            ]
            lines += [f"- {name} ({', '.join(sorted(ports[name]))})" for name in sorted(ports)]
            lines.append("")
        else:
            lines.append(f"In the {mode} models, no port's worst path starts or ends at an SRAM at any corner, so their port arcs do not rest on those views.")
    lines += [
        "",
        "Parasitics",
        "----------",
        "",
        "The routed block was extracted in the flow with the platform's extraction rules, which hold one process corner.",
        "The three SPEF files are therefore the same extraction under each corner's name, and the models of all three corners and every mode rest on it.",
        "Sign-off extracts its own parasitics from the same rules, so these files are not the ones that sign-off timed.",
        "",
        "Constraints",
        "-----------",
        "",
        "The block's SDC counts each port budget from the mean clock arrival at the registers, which a procedure of the sign-off command finds.",
        "These files were written after reading that SDC on the routed block with the tree built, so each budget names its reference register (-reference_pin) and no procedure is needed.",
        "They keep the set_driving_cell lines of the block's SDC, which name the slow library.",
        "",
        "Abstract",
        "--------",
        "",
        "Every layer from M1 to M6 is closed over the whole die, and M7 is closed except for the reserved stripes, which stay open for the processor's routing.",
        "M8 and M9 carry only the supply pins (the block's straps), with no obstruction.",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{len(estimated.get(mode, {}))} in {mode}" for mode in modes)
    print(f"{args.out}: {len(models)} models, ports with estimated arcs: {counts}")
    return 0


def read_port_hold(path):
    ports = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 2 and fields[1] == "untimed":
            ports[fields[0]] = None
        elif len(fields) == 5:
            ports[fields[0]] = (float(fields[1]), fields[2], fields[3], fields[4].split())
        else:
            raise ValueError(f"{path}: unreadable line {line!r}")
    return ports


def write_port_hold(args):
    rows = []
    for item in args.table:
        mode, corner, path = split_item(item)
        for port, hold in read_port_hold(path).items():
            if hold is not None and hold[0] < args.below:
                rows.append((hold[0], port, mode, corner, hold))
    rows.sort(key=lambda row: (row[1], row[0], row[2], row[3]))
    header = ("Port", "Mode", "Corner", "Hold slack (ps)", "First register pin (master)", "Path cells (instance:master)")
    table = [header] + [
        (port, mode, corner, f"{slack:.2f}", f"{hold[1]} ({hold[2].rsplit(':', 1)[-1]})", " ".join(hold[3]) or "none")
        for slack, port, mode, corner, hold in rows
    ]
    widths = [max(len(row[column]) for row in table) for column in range(len(header) - 1)]
    with open(args.out, "w") as out:
        out.write(f"Input ports with hold slack below {args.below:g} ps with ideal input edges, {args.layout}\n\n")
        for row in table:
            out.write("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1] + "\n")
    print(f"{args.out}: {len(rows)} port, mode and corner rows below {args.below:g} ps, "
          f"{len({row[1] for row in rows})} ports")
    if args.fixes:
        write_fixes(args, rows)
    return 0


def write_fixes(args, rows):
    # One delay cell at each first register pin that a low row reaches, worst first.
    fixes = {}
    for slack, port, mode, corner, hold in sorted(rows):
        if hold[2] == "port":
            raise ValueError(f"{port}: its hold path ends on a port, which no delay cell at a register mends")
        register, pin = hold[1].rsplit("/", 1)
        fixes.setdefault((register, pin), (port, slack, mode, corner))
    with open(args.fixes, "w") as out:
        out.write(f"# Written by scripts/views.py port-hold from {args.layout}: one delay cell at the first\n"
                  f"# register of each input whose hold slack with ideal edges is below {args.below:g} ps.\n")
        for (register, pin), (port, slack, mode, corner) in fixes.items():
            out.write(f"{register} {pin} {args.cell} {port}  # {slack:.2f} ps, {mode}, {corner}\n")
    print(f"{args.fixes}: {len(fixes)} delay cells")


def main():
    parser = argparse.ArgumentParser(description="Post-process and describe the hand-off views.")
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="open the M7 reservation in an abstract closed over every layer")
    lef.add_argument("--raw", required=True)
    lef.add_argument("--stripes", required=True)
    lef.add_argument("--out", required=True)

    notes = commands.add_parser("notes", help="write the notes of the views")
    notes.add_argument("--model", action="append", default=[], help="MODE:CORNER=LIBERTY")
    notes.add_argument("--sram-ports", action="append", default=[], help="MODE:CORNER=FILE")
    notes.add_argument("--worst", action="append", default=[], help="MODE:CORNER=FILE")
    notes.add_argument("--port-hold", action="append", default=[], help="MODE:CORNER=FILE")
    notes.add_argument("--layout", required=True)
    notes.add_argument("--commit", required=True)
    notes.add_argument("--signoff-report", help="report.json of the sign-off run on this layout")
    notes.add_argument("--out", required=True)

    hold = commands.add_parser("port-hold", help="list the input ports whose hold slack with ideal edges is low")
    hold.add_argument("--table", action="append", default=[], help="MODE:CORNER=FILE")
    hold.add_argument("--below", type=float, default=3.0, help="ps")
    hold.add_argument("--layout", required=True)
    hold.add_argument("--out", required=True)
    hold.add_argument("--fixes", help="fix list for the input hold stage")
    hold.add_argument("--cell", default="HB1xp67_ASAP7_75t_R", help="delay cell of the fix list")

    args = parser.parse_args()
    if args.command == "lef":
        return open_lef(args)
    if args.command == "port-hold":
        return write_port_hold(args)
    return write_notes(args)


if __name__ == "__main__":
    sys.exit(main())
