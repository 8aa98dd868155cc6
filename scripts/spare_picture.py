#!/usr/bin/env python3
import argparse
import re

import klayout.db as db
import klayout.lay as lay

from spare_spread import read_components

MARKER = 999


def open_view(gds):
    """A layout view of the GDS, its layout and its top cell."""
    view = lay.LayoutView()
    view.load_layout(gds, True)
    layout = view.active_cellview().layout()
    return view, layout, layout.top_cell()


def spare_groups(def_path):
    """Each spare group's cell origins by group number."""
    groups = {}
    for name, (master, x, y) in read_components(def_path).items():
        match = re.match(r"^spare_(\d+)_", name)
        if match:
            groups.setdefault(int(match.group(1)), []).append((x, y))
    if not groups:
        raise SystemExit(f"{def_path}: no spare cells")
    return groups


def mark_group(layout, top, points, margin):
    """A box around a group's cells, grown by the margin (layout units) so that it shows at this scale."""
    scale = layout.dbu * 1000
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    box = db.Box(int(min(xs) / scale) - margin, int(min(ys) / scale) - margin,
                 int((max(xs) + 1350) / scale) + margin, int((max(ys) + 270) / scale) + margin)
    top.shapes(layout.layer(MARKER, 0)).insert(box)


def save_picture(view, layout, top, colours, solid, out, width):
    """The given layers in their colours, those in solid filled, on black, as a PNG."""
    view.clear_layers()
    for info in layout.layer_infos():
        if info.datatype != 0 or info.layer not in colours:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = props.frame_color = colours[info.layer]
        props.dither_pattern = 0 if info.layer in solid else 1
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(width * top.bbox().height() / top.bbox().width())
    view.save_image(out, width, height)


def main():
    parser = argparse.ArgumentParser(description="Picture of the routed layout with the spare groups marked.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=700)
    args = parser.parse_args()

    view, layout, top = open_view(args.gds)
    groups = spare_groups(args.def_path)
    for points in groups.values():
        mark_group(layout, top, points, 1000)

    # M4 to M7 in dim colours over the cells, the markers solid red on top.
    colours = {40: 0x306030, 50: 0x303070, 60: 0x603060, 70: 0x606030, MARKER: 0xff2020}
    save_picture(view, layout, top, colours, {MARKER}, args.out, args.width)
    print(f"{args.out}: {len(groups)} spare groups marked")


if __name__ == "__main__":
    main()
