#!/usr/bin/env python3
import argparse
import re

import klayout.db as db

from rewire_check import parse_net, read_def, read_list, read_tech, unescape
from spare_picture import MARKER, mark_group, open_view, save_picture, spare_groups

# Colours of the changed nets by layer, the used groups' boxes in red.
NET_COLOURS = {"M1": 0xffffff, "M2": 0x40c0ff, "M3": 0xffff40, "M4": 0x40ff40, "M5": 0xff40ff}


def main():
    parser = argparse.ArgumentParser(description="Picture of the routed layout with an ECO's changed nets drawn over it.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--list", required=True, help="changed nets")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=700)
    args = parser.parse_args()

    view, layout, top = open_view(args.gds)
    scale = layout.dbu * 1000

    # CHANGED NETS
    # Each wire is drawn 0.6 um wide so that it shows at this scale.
    _, routing, tech_vias = read_tech(args.tech_lef)
    design = read_def(args.def_path)
    design["vias"] = {**tech_vias, **design["vias"]}
    bodies = {unescape(name): body for (section, name), body in design["nets"].items() if section == "NETS"}
    layers = {name: layout.layer(900 + index, 0) for index, name in enumerate(NET_COLOURS)}
    half = int(300 / scale)
    drawn = 0
    for name in read_list(args.list):
        if name not in bodies:
            raise SystemExit(f"{args.def_path}: no net {name}")
        net = parse_net(bodies[name], False, design["vias"], routing)
        for shape in net.shapes:
            if shape[0] != "wire" or shape[2] not in layers:
                continue
            (x1, y1), (x2, y2) = shape[5][:2], shape[6][:2]
            box = db.Box(int(min(x1, x2) / scale) - half, int(min(y1, y2) / scale) - half,
                         int(max(x1, x2) / scale) + half, int(max(y1, y2) / scale) + half)
            top.shapes(layers[shape[2]]).insert(box)
            drawn += 1

    # USED GROUPS
    groups = spare_groups(args.def_path)
    used = {int(re.match(r"^spare_(\d+)_low$", name).group(1))
            for name in read_list(args.list) if re.match(r"^spare_\d+_low$", name)}
    for group in used:
        mark_group(layout, top, groups[group], 1500)

    # M4 to M7 dim under the changed nets, the used groups' boxes on top.
    colours = {40: 0x203020, 50: 0x202040, 60: 0x302030, 70: 0x303020, MARKER: 0xff2020}
    colours.update({900 + index: colour for index, colour in enumerate(NET_COLOURS.values())})
    save_picture(view, layout, top, colours, set(colours) - {40, 50, 60, 70, MARKER}, args.out, args.width)
    print(f"{args.out}: {drawn} wires of {len(read_list(args.list))} changed nets, {len(used)} used groups marked")


if __name__ == "__main__":
    main()
