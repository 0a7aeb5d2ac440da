#!/usr/bin/env python3
# Decap placement cases

import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
RAIL_WIDTH = 0.44
FILLS = {1: "sg13g2_fill_1", 2: "sg13g2_fill_2", 4: "sg13g2_fill_4", 8: "sg13g2_fill_8"}
DECAPS = {7: "sg13g2_decap_8", 4: "sg13g2_decap_4"}
ANTENNA = "sg13g2_antennanp"
ROW_ORIENTS = {"N": ("N", "FN"), "FS": ("FS", "S")}
METAL1 = (8, 0)
METAL1_LABEL = (8, 25)
BOUNDARY = (189, 4)
DECK_HOURS = 3
WIDTHS = {}


def say(text):
    print(f"decap cases: {text}", flush=True)


def kit_path(*parts):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("decap cases: PDK_ROOT is not set")
    return os.path.join(pdk_root, "ihp-sg13g2", *parts)


def placement(master, x, y, orient, width):
    """DEF orientation to a GDS transformation of a cell whose boundary starts at its origin."""
    if orient == "N":
        return db.DTrans(db.DTrans.R0, db.DVector(x, y))
    if orient == "FS":
        return db.DTrans(db.DTrans.M0, db.DVector(x, y + ROW_HEIGHT))
    if orient == "FN":
        return db.DTrans(db.DTrans.M90, db.DVector(x + width, y))
    if orient == "S":
        return db.DTrans(db.DTrans.R180, db.DVector(x + width, y + ROW_HEIGHT))
    sys.exit(f"decap cases: {master} has orientation {orient}, which no row takes")


class Case:
    def __init__(self, name, library):
        self.name = name
        self.layout = db.Layout()
        self.layout.dbu = library.dbu
        self.library = library
        self.masters = {}
        self.top = self.layout.create_cell(name)
        self.cells = []
        self.rows = []

    def master(self, name):
        if name not in self.masters:
            if not self.library.has_cell(name):
                sys.exit(f"decap cases: the kit's layouts have no cell {name}")
            cell = self.layout.create_cell(name)
            cell.copy_tree(self.library.cell(name))
            self.masters[name] = cell
        return self.masters[name]

    def width(self, name):
        return cell_width(self.library, name)

    def place(self, master, x, y, orient, name=None):
        width = self.width(master)
        trans = placement(master, x, y, orient, width)
        self.top.insert(db.DCellInstArray(self.master(master).cell_index(), trans))
        self.cells.append({"name": name or f"c{len(self.cells)}", "master": master, "x": round(x, 3), "y": round(y, 3),
                           "orient": orient, "width": width})
        return x + width

    def add_rails(self):
        metal1 = self.layout.layer(*METAL1)
        edges = sorted({round(y, 3) for y, _, _ in self.rows} | {round(y + ROW_HEIGHT, 3) for y, _, _ in self.rows})
        for edge in edges:
            spans = [(start, end) for y, start, end in self.rows if abs(y - edge) < 1e-3 or abs(y + ROW_HEIGHT - edge) < 1e-3]
            start, end = min(span[0] for span in spans), max(span[1] for span in spans)
            self.top.shapes(metal1).insert(db.DBox(start, edge - RAIL_WIDTH / 2, end, edge + RAIL_WIDTH / 2))

    def write(self, folder):
        path = os.path.join(folder, f"{self.name}.gds")
        self.layout.write(path)
        with open(os.path.join(folder, f"{self.name}.json"), "w") as handle:
            json.dump({"top": self.name, "cells": self.cells}, handle, indent=0)
        masters = collections.Counter(cell["master"] for cell in self.cells)
        decaps = sum(count for master, count in masters.items() if master in DECAPS.values())
        say(f"wrote {path}: {len(self.cells)} cells in {len(self.rows)} rows, {decaps} decaps")
        return path


def cell_width(library, name):
    if name not in WIDTHS:
        box = library.cell(name).dbbox_per_layer(library.layer(*BOUNDARY))
        sites = box.width() / SITE_WIDTH
        if box.empty() or abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(sites - round(sites)) > 1e-6:
            sys.exit(f"decap cases: {name} has no boundary of whole sites from its origin ({box})")
        WIDTHS[name] = round(box.width(), 3)
    return WIDTHS[name]


def read_components(def_path):
    """COMPONENTS of a DEF: [(instance, master, x um, y um, orientation)]."""
    found, inside, text = [], False, []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                text.append(line)
    if not inside:
        sys.exit(f"decap cases: {def_path} has no COMPONENTS")
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)[^;]*;")
    for match in pattern.finditer("".join(text)):
        name, master, x, y, orient = match.groups()
        found.append((name, master, int(x) / 1000, int(y) / 1000, orient))
    return found


def neighbour_list(components, count):
    masters = collections.Counter(master for _, master, *_ in components)
    say("most common masters in the DEF: " + ", ".join(f"{name} {number}" for name, number in masters.most_common(count + 4)))
    logic = [name for name, _ in masters.most_common() if name.startswith("sg13g2_") and name not in FILLS.values()
             and name not in DECAPS.values() and name != ANTENNA]
    picked = logic[:count]
    if ANTENNA in masters:
        picked.append(ANTENNA)
    return picked + list(FILLS.values()) + list(DECAPS.values())


def fill_of(sites):
    """Plain fill cells that cover a number of sites, widest first."""
    cells = []
    for size in sorted(FILLS, reverse=True):
        while sites >= size:
            cells.append(FILLS[size])
            sites -= size
    return cells


def gap_fillers(sites):
    """Masters for a gap of sites, widest first, as the placer's filler step takes them from decaps and narrow fill."""
    cells = []
    for size, master in ((7, DECAPS[7]), (4, DECAPS[4]), (2, FILLS[2]), (1, FILLS[1])):
        while sites >= size:
            cells.append(master)
            sites -= size
    return cells


def build_pairs(library, neighbours, decap, folder):
    """Each neighbour in both orientations on both sides of each decap, in both orientations, in FS and N rows.

    With decap False the decaps are drawn as fill of the same width, which is the control."""
    case = Case("pairs_decap" if decap else "pairs_fill", library)
    spacer = FILLS[2]

    def put(master, x, y, orient):
        if decap or master not in DECAPS.values():
            return case.place(master, x, y, orient)
        for fill in fill_of(round(case.width(master) / SITE_WIDTH)):
            x = case.place(fill, x, y, orient)
        return x

    y = 0.0
    for neighbour in neighbours:
        for row_orient in ("FS", "N"):
            x = case.place(spacer, 0.0, y, row_orient)
            for neighbour_orient in ROW_ORIENTS[row_orient]:
                for middle in DECAPS.values():
                    for middle_orient in ROW_ORIENTS[row_orient]:
                        x = put(neighbour, x, y, neighbour_orient)
                        x = put(middle, x, y, middle_orient)
                        x = put(neighbour, x, y, neighbour_orient)
                        x = case.place(spacer, x, y, row_orient)
            case.rows.append((y, 0.0, x))
            y += ROW_HEIGHT
    case.add_rails()
    return case.write(folder)


def build_fill_rows(library, folder):
    case = Case("fill_rows", library)
    y = 0.0
    for row_orient in ("FS", "N", "FS", "N"):
        x = 0.0
        for orient in ROW_ORIENTS[row_orient]:
            for sites in (8, 4, 2, 1, 1, 2, 4, 8):
                x = case.place(FILLS[sites], x, y, orient)
        case.rows.append((y, 0.0, x))
        y += ROW_HEIGHT
    case.add_rails()
    return case.write(folder)


def build_bad(library, folder):
    """A decap between fill cells with a loose Metal1 pad 0.10 um left of its ground finger, which M1.b must flag."""
    case = Case("bad_pad", library)
    x = case.place(FILLS[8], 0.0, 0.0, "N")
    x = case.place(DECAPS[4], x, 0.0, "N")
    case.place(FILLS[8], x, 0.0, "N")
    case.rows.append((0.0, 0.0, x + case.width(FILLS[8])))
    case.add_rails()
    finger = case.width(FILLS[8]) + 0.13
    case.top.shapes(case.layout.layer(*METAL1)).insert(db.DBox(finger - 0.10 - 0.30, 0.50, finger - 0.10, 0.80))
    return case.write(folder)


def fill_runs(cells):
    """Runs of abutted fill cells in one row, as lists of indices into cells (sorted by x)."""
    runs, current = [], []
    for index, cell in enumerate(cells):
        if cell["master"] in FILLS.values():
            if current and abs(cells[current[-1]]["x"] + cells[current[-1]]["width"] - cell["x"]) > 1e-3:
                runs.append(current)
                current = []
            current.append(index)
        elif current:
            runs.append(current)
            current = []
    if current:
        runs.append(current)
    return runs


def refill(library, cells, pack, flip):
    """Fill each run of fill cells again from decaps and narrow fill, widest first from one end of the run."""
    result, decaps = [], 0
    runs = {run[0]: run for run in fill_runs(cells)}
    index = 0
    while index < len(cells):
        if index not in runs:
            result.append(dict(cells[index]))
            index += 1
            continue
        run = runs[index]
        first, last = cells[run[0]], cells[run[-1]]
        sites = round((last["x"] + last["width"] - first["x"]) / SITE_WIDTH)
        orient = first["orient"]
        row_orient = "N" if orient in ("N", "FN") else "FS"
        decap_orient = ROW_ORIENTS[row_orient][1 if flip else 0]
        order = gap_fillers(sites)
        if pack == "right":
            order.reverse()
        x = first["x"]
        for master in order:
            is_decap = master in DECAPS.values()
            result.append({"name": f"{first['name']}_{len(result)}", "master": master, "x": round(x, 3), "y": first["y"],
                           "orient": decap_orient if is_decap else orient, "width": cell_width(library, master)})
            x += cell_width(library, master)
            decaps += is_decap
        index = run[-1] + 1
    return result, decaps


def build_clip(library, components, final_gds, window, variants, folder):
    """A window of the routed layout, its rows as in the DEF, with the wiring of the final GDS."""
    left, bottom, right, top = window
    area = db.DBox(left, bottom, right, top)

    # Take the cells that overlap the window
    rows = collections.defaultdict(list)
    for name, master, x, y, orient in components:
        if not library.has_cell(master):
            continue
        width = cell_width(library, master)
        if db.DBox(x, y, x + width, y + ROW_HEIGHT).overlaps(area):
            rows[round(y, 3)].append({"name": name, "master": master, "x": x, "y": y, "orient": orient, "width": width})
    for y in rows:
        rows[y].sort(key=lambda cell: cell["x"])
    say(f"clip {left:g} {bottom:g} {right:g} {top:g}: {sum(len(cells) for cells in rows.values())} cells in {len(rows)} rows")

    # Read the routed layout and hold its cells in the window to the DEF's
    routed = db.Layout()
    routed.read(final_gds)
    routed_top = routed.top_cells()[0]
    wiring, vias, seen = [], [], collections.Counter()
    for inst in routed_top.each_overlapping_inst(area.to_itype(routed.dbu)):
        name = inst.cell.name
        if name.startswith("sg13g2_"):
            outline = inst.dcplx_trans * inst.cell.dbbox_per_layer(routed.layer(*BOUNDARY))
            if outline.overlaps(area):
                seen[(name, round(inst.dcplx_trans.disp.x, 3), round(inst.dcplx_trans.disp.y, 3))] += 1
        elif name.startswith("VIA_"):
            vias.append(inst)
        else:
            sys.exit(f"decap cases: the window holds the macro {name}; take another window")
    expected = collections.Counter()
    for cells in rows.values():
        for cell in cells:
            trans = placement(cell["master"], cell["x"], cell["y"], cell["orient"], cell["width"])
            expected[(cell["master"], round(trans.disp.x, 3), round(trans.disp.y, 3))] += 1
    if seen != expected:
        sys.exit(f"decap cases: the GDS and the DEF disagree on {len(seen - expected) + len(expected - seen)} cells in the window")
    say(f"clip: the GDS holds the same {sum(seen.values())} cells in the window as the DEF, and {len(vias)} vias")
    for layer in routed.layer_indexes():
        shapes = [shape for shape in routed_top.shapes(layer).each_overlapping(area.to_itype(routed.dbu))]
        if shapes:
            wiring.append((routed.get_info(layer), shapes))

    written = []
    for variant in variants:
        pack, flip, wired = variant["pack"], variant["flip"], variant["wired"]
        case = Case(variant["name"], library)
        for y, cells in sorted(rows.items()):
            if variant["decaps"]:
                cells, _ = refill(library, cells, pack, flip)
            for cell in cells:
                case.place(cell["master"], cell["x"], cell["y"], cell["orient"], cell["name"])
            case.rows.append((y, min(cell["x"] for cell in cells), max(cell["x"] + cell["width"] for cell in cells)))
        if wired:
            copy_wiring(case, routed, wiring, vias)
        else:
            case.add_rails()
        written.append(case.write(folder))
    return written


def copy_wiring(case, routed, wiring, vias):
    for info, shapes in wiring:
        layer = case.layout.layer(info)
        for shape in shapes:
            case.top.shapes(layer).insert(shape)
    copies = {}
    for inst in vias:
        source = inst.cell
        if source.name not in copies:
            target = case.layout.create_cell(source.name)
            for layer in routed.layer_indexes():
                for shape in source.shapes(layer).each():
                    target.shapes(case.layout.layer(routed.get_info(layer))).insert(shape)
            copies[source.name] = target
        case.top.insert(db.DCellInstArray(copies[source.name].cell_index(), inst.dcplx_trans))


def build_whole(library, components, def_path, final_gds, folder):
    """The whole routed layout with its fill runs refilled with decaps: a GDS, and a DEF that matches it."""
    name = "whole_decap"

    # Refill every row of the DEF
    rows = collections.defaultdict(list)
    for instance, master, x, y, orient in components:
        if library.has_cell(master):
            rows[round(y, 3)].append({"name": instance, "master": master, "x": x, "y": y, "orient": orient,
                                      "width": cell_width(library, master)})
    placed = []
    for y, cells in sorted(rows.items()):
        cells.sort(key=lambda cell: cell["x"])
        refilled, _ = refill(library, cells, "left", False)
        placed += [cell for cell in refilled if cell["master"] in FILLS.values() or cell["master"] in DECAPS.values()]
    masters = collections.Counter(cell["master"] for cell in placed)
    say(f"{name}: {len(rows)} rows refilled with " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))

    # Hold the cells of the GDS to the DEF's, then swap the fill instances for the new ones
    layout = db.Layout()
    layout.read(final_gds)
    top = layout.top_cells()[0]
    seen, expected = collections.Counter(), collections.Counter()
    for inst in top.each_inst():
        if inst.cell.name.startswith("sg13g2_"):
            seen[(inst.cell.name, round(inst.dcplx_trans.disp.x, 3), round(inst.dcplx_trans.disp.y, 3))] += 1
    for cells in rows.values():
        for cell in cells:
            trans = placement(cell["master"], cell["x"], cell["y"], cell["orient"], cell["width"])
            expected[(cell["master"], round(trans.disp.x, 3), round(trans.disp.y, 3))] += 1
    if seen != expected:
        sys.exit(f"decap cases: the GDS and the DEF disagree on {len(seen - expected) + len(expected - seen)} cells")
    say(f"{name}: the GDS holds the same {sum(seen.values())} cells as the DEF")
    doomed = [inst for inst in top.each_inst() if inst.cell.name in FILLS.values()]
    for inst in doomed:
        inst.delete()
    masters = {}
    for master in list(FILLS.values()) + list(DECAPS.values()):
        if layout.has_cell(master):
            masters[master] = layout.cell(master)
        else:
            masters[master] = layout.create_cell(master)
            masters[master].copy_tree(library.cell(master))
    for cell in placed:
        trans = placement(cell["master"], cell["x"], cell["y"], cell["orient"], cell["width"])
        top.insert(db.DCellInstArray(masters[cell["master"]].cell_index(), trans))
    gds = os.path.join(folder, f"{name}.gds")
    layout.write(gds)
    say(f"wrote {gds}: {len(doomed)} fill instances taken out, {len(placed)} put in")

    # Write the DEF with the same swap in its COMPONENTS
    lines = [f"    - {cell['name']} {cell['master']} + SOURCE DIST + PLACED ( {round(cell['x'] * 1000)} {round(cell['y'] * 1000)} ) "
             f"{cell['orient']} ;\n" for cell in placed]
    fill_line = re.compile(r"^\s*-\s+\S+\s+sg13g2_fill_\d\s")
    held, kept, inside = [], 0, False
    with open(def_path) as source, open(os.path.join(folder, f"{name}.def"), "w") as target:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif inside and line.startswith("END COMPONENTS"):
                target.write(f"COMPONENTS {kept + len(lines)} ;\n")
                target.writelines(held + lines + [line])
                inside = False
            elif inside and fill_line.match(line):
                if not line.rstrip().endswith(";"):
                    sys.exit(f"decap cases: a fill component spans lines in {def_path}")
            elif inside:
                kept += line.lstrip().startswith("-")
                held.append(line)
            else:
                target.write(line)
    say(f"wrote {os.path.join(folder, name + '.def')}: {kept} components kept, {len(lines)} fill and decap components")
    return gds


CLIP_VARIANTS = [
    {"name": "clip_fill", "decaps": False, "pack": "left", "flip": False, "wired": True},
    {"name": "clip_decap_left", "decaps": True, "pack": "left", "flip": False, "wired": True},
    {"name": "clip_decap_right", "decaps": True, "pack": "right", "flip": False, "wired": True},
    {"name": "clip_decap_flipped", "decaps": True, "pack": "left", "flip": True, "wired": True},
    {"name": "clip_decap_unrouted", "decaps": True, "pack": "left", "flip": False, "wired": False},
]


def deck_runs():
    """The kit's decks with the switches that the sign-off command gives a die under 1 mm2."""
    folder = kit_path("libs.tech", "klayout", "tech", "drc")
    main, extra = os.path.join(folder, "ihp-sg13g2.drc"), os.path.join(folder, "rule_decks", "sg13g2_maximal.drc")
    flat = {"run_mode": "flat", "log": os.devnull, "no_recommended": "false"}
    front = {"run_mode": "deep"} | {f"no_{part}": "true" for part in ("beol", "offgrid", "angle", "pin", "forbidden")}
    # The Metal1 table alone, for a whole layout, where the three runs above take hours
    alone = {"run_mode": "deep", "log": os.devnull, "no_recommended": "false", "tables": "metal1"}
    alone |= {f"no_{part}": "true" for part in ("feol", "beol", "offgrid", "angle", "pin", "forbidden")}
    return {"extra": (extra, flat), "front": (main, flat | front), "back": (main, flat | {"no_feol": "true"}),
            "metal1": (main, alone)}


EXPECTED = {"extra": {"NW.a", "LU.a"}, "front": {"Act.a", "Cnt.c"}, "back": {"M1.b", "M1.a"}, "metal1": {"M1.b", "M1.e"}}


FINISHED = re.compile(r"(tables '[\w ]+'|maximum ruleSet) completed")


def run_deck(gds, top, case, name, folder):
    deck, switches = deck_runs()[name]
    report = os.path.abspath(os.path.join(folder, f"{case}.{name}.lyrdb"))
    log = os.path.abspath(os.path.join(folder, f"{case}.{name}.log"))
    if os.path.exists(report):
        os.unlink(report)
    values = {"input": os.path.abspath(gds), "report": report, "top_cell": top, "topcell": top, "thr": 1, "threads": 1} | switches
    argv = ["klayout", "-b", "-r", deck] + [word for key, value in values.items() for word in ("-rd", f"{key}={value}")]
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(argv) + "\n")
        handle.flush()
        result = subprocess.run(argv, stdout=handle, stderr=subprocess.STDOUT, timeout=DECK_HOURS * 3600)
    seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or not FINISHED.search(text) or not os.path.exists(report):
        raise RuntimeError(f"{os.path.basename(deck)} on {top} stopped early (exit {result.returncode}); see {log}")
    rules, markers = read_markers(report, top)
    if EXPECTED[name] - rules:
        raise RuntimeError(f"the {name} run on {top} did not declare {' '.join(sorted(EXPECTED[name] - rules))}; see {log}")
    return name, rules, markers, seconds


def read_markers(report, top):
    database = rdb.ReportDatabase("")
    database.load(report)
    if database.top_cell_name != top:
        raise RuntimeError(f"{report} is a report on {database.top_cell_name}, not {top}")
    rules = {category.rdb_id(): category.name() for category in database.each_category()}
    markers = []
    for item in database.each_item():
        shapes = []
        for value in item.each_value():
            if value.is_edge_pair():
                shapes.append(value.edge_pair())
            elif value.is_polygon():
                shapes.append(value.polygon())
            elif value.is_box():
                shapes.append(value.box())
            elif value.is_edge():
                shapes.append(value.edge())
        markers.append((rules[item.category_id()].strip("'\""), shapes))
    return set(rules.values()), markers


def pin_of(cell, polygon):
    layout = cell.layout()
    labels = layout.find_layer(*METAL1_LABEL)
    if labels is None:
        return "?"
    for shape in cell.shapes(labels).each(db.Shapes.STexts):
        if polygon.inside(shape.dtext.trans.disp.to_p()):
            return shape.dtext.string
    return "?"


def describe_edge(layout, top, edge):
    """Which Metal1 shapes an edge of a marker lies on: a cell's pin, a via or a top-level wire."""
    metal1 = layout.find_layer(*METAL1)
    probe = edge.bbox().enlarged(0.002, 0.002).to_itype(layout.dbu)
    found = []
    for inst in top.each_overlapping_inst(probe):
        trans = inst.dcplx_trans
        local = trans.inverted() * edge
        for shape in inst.cell.shapes(metal1).each_overlapping((trans.inverted() * probe.to_dtype(layout.dbu)).to_itype(layout.dbu)):
            polygon = shape.dpolygon
            if not polygon.touches(local):
                continue
            name, box, orient = inst.cell.name, polygon.bbox(), orient_of(inst.trans)
            if name.startswith("VIA_"):
                found.append(f"via {name} at ({trans.disp.x:.3f}, {trans.disp.y:.3f})")
            else:
                found.append(f"{name} ({orient}) at {trans.disp.x:.3f}, pin {pin_of(inst.cell, polygon)}, "
                             f"shape {box.left:.3f}..{box.right:.3f} by {box.bottom:.3f}..{box.top:.3f}")
    for shape in top.shapes(metal1).each_overlapping(probe):
        if shape.dpolygon.touches(edge):
            found.append(f"top-level Metal1 {shape.dbbox()}")
    return "; ".join(sorted(set(found))) or "nothing on Metal1"


def orient_of(trans):
    return {(0, False): "N", (0, True): "FS", (2, True): "FN", (2, False): "S"}.get((trans.rot, trans.is_mirror()), str(trans))


def explain(layout, markers, limit):
    cell = layout.top_cells()[0]
    lines = []
    for rule, shapes in markers[:limit]:
        for shape in shapes:
            if isinstance(shape, db.DEdgePair):
                lines.append(f"  {rule} at {shape.bbox()}, distance {shape.distance():.3f} um")
                lines.append(f"    first: {describe_edge(layout, cell, shape.first)}")
                lines.append(f"    second: {describe_edge(layout, cell, shape.second)}")
            else:
                lines.append(f"  {rule} at {shape.bbox()}")
    if len(markers) > limit:
        lines.append(f"  and {len(markers) - limit} more markers")
    return lines


def check(folder, names, runs, workers, limit):
    jobs, results, layouts = [], collections.defaultdict(dict), {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        for name in names:
            gds = os.path.join(folder, f"{name}.gds")
            if not os.path.exists(gds):
                sys.exit(f"decap cases: {gds} is missing; build the cases first")
            layouts[name] = db.Layout()
            layouts[name].read(gds)
            top = layouts[name].top_cells()[0].name
            for run in runs:
                jobs.append((name, pool.submit(run_deck, gds, top, name, run, folder)))
        for name, job in jobs:
            run, rules, markers, seconds = job.result()
            results[name][run] = (markers, seconds)
            say(f"{name}: {run} run done in {seconds:.0f} s, {len(rules)} rules, {len(markers)} markers")

    summary = {}
    for name in names:
        markers = [marker for run in runs for marker in results[name][run][0]]
        counts = collections.Counter(rule for rule, _ in markers)
        summary[name] = {"markers": dict(counts), "seconds": {run: round(results[name][run][1]) for run in runs}}
        say(f"{name}: {sum(counts.values())} markers" + (": " + ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) if counts else ""))
        for line in explain(layouts[name], markers, limit):
            print(line, flush=True)
    for name in names:
        with open(os.path.join(folder, f"{name}.summary.json"), "w") as handle:
            json.dump(summary[name], handle, indent=1)

    # Every case must be clean but the bad ones, which must break M1.b
    def as_expected(name):
        if name.startswith("bad_"):
            return "M1.b" in summary[name]["markers"]
        return not summary[name]["markers"]

    wrong = [name for name in names if not as_expected(name)]
    say(f"FAIL: {' '.join(wrong)}" if wrong else f"PASS: {len(names)} cases as expected")
    return not wrong


def margin(layout, reach):
    """Distances below reach (um) from the decaps' Metal1 to other Metal1, both without the rails: {um: count}."""
    top = layout.top_cells()[0]
    metal1, boundary = layout.layer(*METAL1), layout.layer(*BOUNDARY)
    limit = round(reach / layout.dbu)
    rail = round(RAIL_WIDTH / 2 / layout.dbu)

    # Take the decaps' Metal1 and a zone around each decap
    decaps, zone = db.Region(), db.Region()
    for inst in top.each_inst():
        if inst.cell.name in DECAPS.values():
            decaps.insert(db.Region(inst.cell.begin_shapes_rec(metal1)).transformed(inst.cplx_trans))
            zone.insert(inst.bbox_per_layer(boundary).enlarged(limit + 200, 0))
    zone.merge()
    if zone.is_empty():
        return {}

    # Cut the rails away, since every cell shares them
    rails, extent = db.Region(), zone.bbox()
    for y in {edge for polygon in zone.each() for edge in (polygon.bbox().bottom, polygon.bbox().top)}:
        rails.insert(db.Box(extent.left - 1000, y - rail, extent.right + 1000, y + rail))
    others = db.Region(top.shapes(metal1))
    for inst in top.each_overlapping_inst(extent):
        if inst.cell.name not in DECAPS.values():
            others.insert(db.Region(inst.cell.begin_shapes_rec(metal1)).transformed(inst.cplx_trans))
    pairs = (decaps - rails).separation_check((others & zone) - rails, limit, False, db.Metrics.Euclidian)
    return collections.Counter(round(pair.distance() * layout.dbu, 3) for pair in pairs.each())


def main():
    parser = argparse.ArgumentParser(description="Decap placement cases for the kit's DRC deck")
    parser.add_argument("--def", dest="def_path", help="routed DEF whose masters are counted and clipped")
    parser.add_argument("--gds", help="the GDS streamed from that DEF, for the clip's wiring")
    parser.add_argument("--output", required=True, help="folder for the cases and the deck's reports")
    parser.add_argument("--neighbours", type=int, default=10, help="most common logic masters taken as neighbours")
    parser.add_argument("--window", type=float, nargs=4, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="clip window in um")
    parser.add_argument("--check", nargs="*", metavar="CASE", help="run the decks on these cases (all when none are named)")
    parser.add_argument("--runs", nargs="+", default=["extra", "front", "back"], choices=sorted(deck_runs()),
                        help="runs of the decks (metal1: the Metal1 table alone)")
    parser.add_argument("--whole", action="store_true", help="also refill the whole layout with decaps")
    parser.add_argument("--margin", nargs="+", metavar="CASE", help="measure the space from the decaps' Metal1 to other Metal1")
    parser.add_argument("--workers", type=int, default=4, help="deck runs at a time, one thread each")
    parser.add_argument("--explain", type=int, default=40, help="markers explained for each case")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    cases = []
    if arguments.def_path:
        library = db.Layout()
        library.read(kit_path("libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
        components = read_components(arguments.def_path)
        say(f"read {len(components)} components from {arguments.def_path}")
        neighbours = neighbour_list(components, arguments.neighbours)
        say("neighbours: " + " ".join(neighbours))
        for path in (build_bad(library, arguments.output), build_fill_rows(library, arguments.output),
                     build_pairs(library, neighbours, False, arguments.output),
                     build_pairs(library, neighbours, True, arguments.output)):
            cases.append(os.path.basename(path)[:-4])
        if arguments.window:
            if not arguments.gds:
                sys.exit("decap cases: a clip needs --gds")
            for path in build_clip(library, components, arguments.gds, arguments.window, CLIP_VARIANTS, arguments.output):
                cases.append(os.path.basename(path)[:-4])
        if arguments.whole:
            if not arguments.gds:
                sys.exit("decap cases: a whole layout needs --gds")
            cases.append(os.path.basename(build_whole(library, components, arguments.def_path, arguments.gds,
                                                      arguments.output))[:-4])

    for name in arguments.margin or []:
        layout = db.Layout()
        layout.read(os.path.join(arguments.output, f"{name}.gds"))
        start = time.time()
        counts = margin(layout, 0.30)
        say(f"{name}: {sum(counts.values())} spaces under 0.30 um from decap Metal1 to other Metal1, rails aside, "
            f"in {time.time() - start:.0f} s" + (": " + ", ".join(f"{count} at {distance:.3f}" for distance, count in
                                                               sorted(counts.items())[:4]) if counts else ""))

    if arguments.check is not None:
        names = arguments.check or cases
        if not names:
            sys.exit("decap cases: no case to check")
        if not check(arguments.output, names, arguments.runs, arguments.workers, arguments.explain):
            sys.exit(1)


if __name__ == "__main__":
    main()
