#!/usr/bin/env python3
import argparse
import re

import klayout.db as db
import klayout.lay as lay

from spare_spread import read_components


def main():
    parser = argparse.ArgumentParser(description="Picture of the routed layout with the spare groups marked.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=700)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.active_cellview().layout()
    top = layout.top_cell()

    # GROUPS
    # One box a group around its cells, grown by 1 um so that it shows at this scale.
    groups = {}
    for name, (master, x, y) in read_components(args.def_path).items():
        match = re.match(r"^spare_(\d+)_", name)
        if match:
            groups.setdefault(int(match.group(1)), []).append((x, y))
    if not groups:
        raise SystemExit(f"{args.def_path}: no spare cells")
    marker = layout.layer(999, 0)
    scale = layout.dbu * 1000
    for points in groups.values():
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        box = db.Box(int(min(xs) / scale) - 1000, int(min(ys) / scale) - 1000,
                     int((max(xs) + 1350) / scale) + 1000, int((max(ys) + 270) / scale) + 1000)
        top.shapes(marker).insert(box)

    # LAYERS
    # M4 to M7 in dim colours over the cells, the markers solid red on top.
    colours = {40: 0x306030, 50: 0x303070, 60: 0x603060, 70: 0x606030, 999: 0xff2020}
    view.clear_layers()
    for info in layout.layer_infos():
        if info.datatype != 0 or info.layer not in colours:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = props.frame_color = colours[info.layer]
        props.dither_pattern = 0 if info.layer == 999 else 1
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * top.bbox().height() / top.bbox().width())
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {len(groups)} spare groups marked")


if __name__ == "__main__":
    main()
