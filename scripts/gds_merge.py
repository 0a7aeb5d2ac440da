"""GDS merge of the routed layout"""

import argparse
import sys

import klayout.db as db


def read_routed(def_file, lef_files, map_file):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.map_file = map_file
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the routed DEF, with the LEF abstracts of every cell and macro
    print(f"gds_merge: reading {args.def_file}", flush=True)
    layout = read_routed(args.def_file, args.lef, args.map)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF has no cell {args.top}")

    # Empty the abstracts of the cells that the kit's layouts hold, and read those layouts into them. Via cells that
    # the DEF reader made keep their shapes.
    drawn = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        drawn.update(cell.name for cell in library.each_cell())
    used = [layout.cell(index) for index in top.called_cells()]
    for cell in used:
        if cell.name in drawn:
            cell.clear()
    for gds in args.gds:
        print(f"gds_merge: reading {gds}", flush=True)
        layout.read(gds)

    # Stop on a cell that has no layout
    empty = sorted(cell.name for cell in used if cell.is_empty())
    if empty:
        sys.exit(f"gds_merge: {len(empty)} cells have no layout, among them {', '.join(empty[:10])}")

    # Drop the library cells that the design does not use
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        cell.prune_cell()

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.output, options)
    print(f"gds_merge: wrote {args.output}, {len(top.called_cells())} cells below {args.top}", flush=True)


if __name__ == "__main__":
    main()
