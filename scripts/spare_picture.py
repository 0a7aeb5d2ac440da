#!/usr/bin/env python3
"""Routed layout picture with the spare islands and port buffers marked"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

ISLAND_COLOUR = 0xff00ff
PORT_COLOUR = 0x0000ff
USED_COLOUR = 0x00c000
MARK_LAYER = 255


def read_marks(def_path):
    """Lower left corners in DEF units of each spare island's cells and of each port buffer"""
    units = None
    groups = {}
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- (spare_(\d+)_\d+|port_\S+) \S+ .*\( (-?\d+) (-?\d+) \)", line)
                if found:
                    key = ("island", found.group(2)) if found.group(2) else ("port", found.group(1))
                    groups.setdefault(key, []).append((int(found.group(3)), int(found.group(4))))
                    if found.group(2):
                        groups.setdefault(("spare", found.group(1)), []).append((int(found.group(3)), int(found.group(4))))
    if units is None or not inside:
        sys.exit(f"spare picture: {def_path} has no UNITS or no COMPONENTS")
    return units, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--used", help="spares_used.txt of a metal-only change, whose spares are marked too")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="area in um")
    args = parser.parse_args()

    units, groups = read_marks(args.def_path)
    used = set()
    if args.used:
        for line in open(args.used):
            if line.strip() and not line.startswith("#"):
                used.add(line.split()[1])
        missing = used - {name for kind, name in groups if kind == "spare"}
        if missing:
            sys.exit(f"spare picture: {len(missing)} used spares are not in {args.def_path}, such as {sorted(missing)[0]}")
    islands = sum(1 for kind, name in groups if kind == "island")
    ports = sum(1 for kind, name in groups if kind == "port")
    if not islands or not ports:
        sys.exit(f"spare picture: found {islands} islands and {ports} port buffers")
    print(f"spare picture: {islands} islands and {ports} port buffers in {args.def_path}")

    # Load the layout and mark each island and port buffer with a box on a layer of its own
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.max_hier()
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    scale = 1.0 / (units * layout.dbu)
    island_layer = layout.layer(MARK_LAYER, 0)
    port_layer = layout.layer(MARK_LAYER, 1)
    used_layer = layout.layer(MARK_LAYER, 2)
    for (kind, name), corners in groups.items():
        if kind == "spare":
            if name in used:
                x, y = corners[0]
                top.shapes(used_layer).insert(db.Box(int(x * scale), int(y * scale), int(x * scale), int(y * scale))
                                              .enlarged(int(4 / layout.dbu)))
            continue
        xs = [x for x, y in corners]
        ys = [y for x, y in corners]
        box = db.Box(int(min(xs) * scale), int(min(ys) * scale), int(max(xs) * scale), int(max(ys) * scale))
        if kind == "island":
            top.shapes(island_layer).insert(box.enlarged(int(12 / layout.dbu)))
        else:
            top.shapes(port_layer).insert(box.enlarged(int(4 / layout.dbu)))

    # Draw the marks solid, over the layout
    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        if properties.source_layer == MARK_LAYER:
            marked = properties.dup()
            marked.fill_color = [ISLAND_COLOUR, PORT_COLOUR, USED_COLOUR][properties.source_datatype]
            marked.frame_color = marked.fill_color
            marked.dither_pattern = 0
            view.set_layer_properties(node, marked)
        node.next()
    if args.window:
        view.zoom_box(db.DBox(*args.window))
    else:
        view.zoom_fit()
    view.save_image(args.output, 1200, 800)
    print(f"spare picture: wrote {args.output}")


if __name__ == "__main__":
    main()
