#!/usr/bin/env python3
"""Base-layer check of a metal-only change"""

import argparse
import collections
import contextlib
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
MARKING_LAYERS = ("TEXT", "prBoundary")
MARKING_PURPOSES = ("text", "label", "boundary")
EXAMPLES = 5
TABLE_NAME = "changed_layers"
HEADINGS = ("Layer", "GDS", "Kind", "Shapes in the base", "Shapes in the change", "Removed", "Added")

report = []


class CheckError(Exception):
    pass


def say(message):
    print(f"base layers: {message}", flush=True)
    report.append(message)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def examples(names):
    shown = ", ".join(names[:EXAMPLES])
    return shown + (", ..." if len(names) > EXAMPLES else "")


class LayerSet:
    """Layer names of the kit, and which layers a metal-only change may touch"""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"no layer properties file {path}")
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            raise CheckError(f"cannot read {path}: {error}")
        self.names = {}
        numbers = collections.defaultdict(set)
        for node in root.iter("properties"):
            name = (node.findtext("name") or "").strip()
            match = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
            if name and match:
                self.names[(int(match[1]), int(match[2]))] = name
                numbers[name.split(".")[0]].add(int(match[1]))

        # Resolve the metal stack and the marking layers by name
        missing = [name for name in METAL_LAYERS + MARKING_LAYERS if name not in numbers]
        if missing:
            raise CheckError(f"{path} does not name the layers {', '.join(missing)}")
        self.metal = set().union(*(numbers[name] for name in METAL_LAYERS))
        self.via = set().union(*(numbers[name] for name in METAL_LAYERS if "Via" in name))
        self.marking = set().union(*(numbers[name] for name in MARKING_LAYERS))

        # Stop on a metal layer number that another name shares, because the split would be ambiguous
        for (layer, _), name in self.names.items():
            stem = name.split(".")[0]
            if layer in self.metal and stem not in METAL_LAYERS:
                raise CheckError(f"{path} gives {name} the number {layer} of a metal or via layer")

    def is_base(self, key):
        # Metal and via layers go by number, so that every datatype of them (pin, text, fill, nofill) may change
        layer, _ = key
        if layer in self.metal or layer in self.marking:
            return False
        name = self.names.get(key)
        return not (name and name.split(".")[-1] in MARKING_PURPOSES)

    def kind(self, key):
        if key[0] in self.via:
            return "via"
        if key[0] in self.metal:
            return "metal"
        return "base" if self.is_base(key) else "marking"

    def label(self, key):
        name = self.names.get(key)
        return f"{name} {key[0]}/{key[1]}" if name else f"{key[0]}/{key[1]}"


# Layouts

def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"no layout {path}")
    say(f"reading {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    return layout, top


def layer_keys(layout, path):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise CheckError(f"{path} has a layer without a number ({info})")
        keys.add((info.layer, info.datatype))
    return keys


class Hierarchy:
    """Placements of the cells below the top, and their shapes per layer counted flat"""

    def __init__(self, layout, top, keys):
        self.below = set(top.called_cells()) | {top.cell_index()}
        self.children = collections.defaultdict(collections.Counter)
        self.parents = collections.defaultdict(collections.Counter)
        for index in self.below:
            for parent_instance in layout.cell(index).each_parent_inst():
                parent = parent_instance.parent_cell_index()
                if parent in self.below:
                    size = parent_instance.child_inst().size()
                    self.children[parent][index] += size
                    self.parents[index][parent] += size

        # Count shapes through the hierarchy, because Region.count on a cell's shapes counts every placement of
        # that cell in the layout rather than those below it
        self.flat = {}
        layers = {key: layout.find_layer(*key) for key in keys}
        for index in layout.each_cell_bottom_up():
            if index not in self.below:
                continue
            cell = layout.cell(index)
            for key, layer in layers.items():
                own = 0 if layer is None else cell.shapes(layer).size()
                self.flat[(index, key)] = own + sum(count * self.flat[(child, key)]
                                                    for child, count in self.children[index].items())

    def carrying(self, keys):
        return {index for index in self.below if any(self.flat[(index, key)] for key in keys)}


# Differences

class Differences:
    """Shapes and instances that are in one file only, cell by cell"""

    def __init__(self, base, new):
        self.base, self.new = base, new
        self.shapes = collections.defaultdict(lambda: [0, 0])
        self.instances = collections.defaultdict(lambda: ([], []))
        self.only = ([], [])
        self.cell = self.key = None
        self.errors = []

    @contextlib.contextmanager
    def trap(self):
        # Keep the errors of a callback, because the comparison only warns of them and goes on
        try:
            yield
        except Exception as error:
            self.errors.append(f"{type(error).__name__}: {error}")

    def begin_cell(self, base_cell, new_cell):
        with self.trap():
            self.cell = (base_cell or new_cell).name

    def begin_layer(self, info, base_index, new_index):
        with self.trap():
            self.key = (info.layer, info.datatype)

    def shape(self, side):
        def note(shape, properties):
            with self.trap():
                self.shapes[(self.cell, self.key)][side] += 1
        return note

    def instance(self, side, layout):
        # Keep the master, count and place at once, because the array object does not outlive the call
        def note(instance, properties):
            with self.trap():
                self.instances[self.cell][side].append(
                    (instance.cell_index, instance.size(), str(instance.cplx_trans.to_itrans(layout.dbu))))
        return note

    def only_in(self, side):
        def note(cell):
            with self.trap():
                self.only[side].append(cell.name)
        return note

    def compare(self, base_top, new_top):
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        for kind in ("polygon", "box", "path", "text"):
            setattr(diff, f"on_{kind}_in_a_only", self.shape(0))
            setattr(diff, f"on_{kind}_in_b_only", self.shape(1))
        diff.on_instance_in_a_only = self.instance(0, self.base)
        diff.on_instance_in_b_only = self.instance(1, self.new)
        diff.on_cell_in_a_only = self.only_in(0)
        diff.on_cell_in_b_only = self.only_in(1)

        # Compare shapes as polygons and arrays one by one, so that only a change of the mask counts
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
                 | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.BoxesAsPolygons
                 | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.FlattenArrayInsts)
        diff.compare(base_top, new_top, flags, 0)
        if self.errors:
            raise CheckError(f"{len(self.errors)} errors in the comparison of the layouts, first {self.errors[0]}")

    def placements(self, name, tree, top_name, known):
        """Placements of a cell below the top through instances that both files hold"""
        if name == top_name:
            return 1
        if name not in known:
            known[name] = 0
            count = 0
            for parent, size in tree.parents[self.base.cell(name).cell_index()].items():
                parent = self.base.cell_name(parent)
                if self.new.cell(parent) is not None:
                    count += self.placements(parent, tree, top_name, known) * size
            for parent, (removed, _) in self.instances.items():
                lost = sum(size for index, size, _ in removed if self.base.cell_name(index) == name)
                count -= self.placements(parent, tree, top_name, known) * lost
            known[name] = count
        return known[name]


def compare_gds(arguments, layers):
    base, base_top = read_gds(arguments.base_gds, arguments.top)
    new, new_top = read_gds(arguments.gds, arguments.top)
    if abs(base.dbu - new.dbu) > 1e-12:
        raise CheckError(f"database units differ, {base.dbu} against {new.dbu} um")

    # Pair the layers of both files
    keys = sorted(layer_keys(base, arguments.base_gds) | layer_keys(new, arguments.gds))
    base_keys = [key for key in keys if layers.is_base(key)]
    say(f"{len(keys)} layers in the two files, {len(base_keys)} compared as base layers: "
        + ", ".join(layers.label(key) for key in base_keys))
    say("not compared as base layers: "
        + (", ".join(layers.label(key) for key in keys if not layers.is_base(key)) or "none"))

    # Find the cells that carry base layers
    base_tree, new_tree = Hierarchy(base, base_top, keys), Hierarchy(new, new_top, keys)
    base_carrying, new_carrying = base_tree.carrying(base_keys), new_tree.carrying(base_keys)
    names = {base.cell_name(index) for index in base_carrying} | {new.cell_name(index) for index in new_carrying}
    say(f"{plural(len(names), 'cell')} hold base layers, {len(base_carrying)} in the base and {len(new_carrying)} "
        "in the change")

    # Compare every cell below the top on every layer
    say("comparing shapes and instances cell by cell")
    start = time.monotonic()
    differences = Differences(base, new)
    differences.compare(base_top, new_top)
    common = [base.cell_name(index) for index in base_tree.below if new.cell(base.cell_name(index)) is not None]
    say(f"{plural(len(common), 'cell')} in both files compared in {time.monotonic() - start:.0f} s")

    # Report base-layer shapes per cell
    problems = []
    shape_cells = collections.defaultdict(set)
    for (name, key), (removed, added) in sorted(differences.shapes.items()):
        if layers.is_base(key):
            say(f"{layers.label(key)}: own shapes of {name} differ, {removed} only in the base and {added} only in "
                "the change")
            shape_cells[key].add(name)
    if shape_cells:
        cells = set().union(*shape_cells.values())
        problems.append(f"gds shapes differ in {plural(len(cells), 'cell')} on "
                        + ", ".join(layers.label(key) for key in base_keys if key in shape_cells))

    # Report changed instances of base cells and the base layers they touch
    instance_cells = []
    for name, (all_removed, all_added) in sorted(differences.instances.items()):
        removed = [entry for entry in all_removed if entry[0] in base_carrying]
        added = [entry for entry in all_added if entry[0] in new_carrying]
        say(f"instances in {name}: {len(all_removed)} only in the base and {len(all_added)} only in the change, "
            f"of them {len(removed)} and {len(added)} of base cells")
        if not (removed or added):
            continue
        instance_cells.append(name)
        for side, layout, entries in (("base", base, removed), ("change", new, added)):
            if entries:
                say(f"base cells only in the {side}: "
                    + examples([f"{layout.cell_name(index)} at {place}" for index, _, place in entries]))
        touched = [layers.label(key) for key in base_keys
                   if any(base_tree.flat[(index, key)] for index, _, _ in removed)
                   or any(new_tree.flat[(index, key)] for index, _, _ in added)]
        say(f"changed base cells in {name} touch " + (", ".join(touched) if touched else "no base layer"))
    only_one = sorted(set(differences.only[0]) & {base.cell_name(index) for index in base_carrying}
                      | set(differences.only[1]) & {new.cell_name(index) for index in new_carrying})
    if only_one:
        say(f"{len(only_one)} base cells are in one file only: {examples(only_one)}")
    if instance_cells or only_one:
        problems.append(f"gds instances of base cells differ in {plural(len(instance_cells), 'cell')} "
                        f"({examples(instance_cells)})" if instance_cells
                        else f"gds base cells in one file only ({examples(only_one)})")

    # Count the shapes that each layer loses and gains, over every placement of the changed cells
    counts = collections.defaultdict(lambda: [0, 0])
    known = {}
    for (name, key), (removed, added) in differences.shapes.items():
        placements = differences.placements(name, base_tree, arguments.top, known)
        counts[key][0] += placements * removed
        counts[key][1] += placements * added
    for name, entries in differences.instances.items():
        placements = differences.placements(name, base_tree, arguments.top, known)
        for side, tree in ((0, base_tree), (1, new_tree)):
            for index, size, _ in entries[side]:
                for key in keys:
                    counts[key][side] += placements * size * tree.flat[(index, key)]
    rows = []
    for key in keys:
        removed, added = counts[key]
        if not (removed or added):
            continue
        base_total, new_total = base_tree.flat[(base_top.cell_index(), key)], new_tree.flat[(new_top.cell_index(), key)]
        if base_total - removed + added != new_total:
            raise CheckError(f"shape counts of {layers.label(key)} do not add up: {base_total} in the base, "
                             f"{removed} removed, {added} added, {new_total} in the change")
        name = layers.names.get(key, "unnamed")
        rows.append((name, f"{key[0]}/{key[1]}", layers.kind(key), base_total, new_total, removed, added))

    if not problems:
        say(f"gds: {plural(len(base_keys), 'base layer')} equal in {plural(len(common), 'cell')}")
    return problems, len(common), rows, len(keys)


# Table of changed layers

def text_table(rows, compared):
    lines = [f"Layers that differ from the base: {len(rows)} of {compared} compared"]
    if rows:
        cells = [HEADINGS] + [tuple(f"{value:,}" if isinstance(value, int) else value for value in row)
                              for row in rows]
        widths = [max(len(row[column]) for row in cells) for column in range(len(HEADINGS))]
        for row in cells:
            lines.append("  ".join(value.ljust(width) if column < 3 else value.rjust(width)
                                   for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    return lines


def rst_table(rows, compared):
    if not rows:
        return [f"The change's GDS equals the base's on all {compared} layers."]
    lines = [f".. list-table:: Layers that differ from the base ({len(rows)} of {compared} layers compared)",
             "   :header-rows: 1", ""]
    for row in [HEADINGS] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value:,}" if isinstance(value, int) else f"     - {value}" for value in row[1:])
    return lines


def write_tables(out, arguments, rows, compared):
    source = f"{arguments.gds} against {arguments.base_gds}"
    with open(os.path.join(out, f"{TABLE_NAME}.txt"), "w") as handle:
        handle.write(f"Generated by scripts/base_layers.py from {source}\n\n")
        handle.write("\n".join(text_table(rows, compared)) + "\n")
    with open(os.path.join(out, f"{TABLE_NAME}.rst"), "w") as handle:
        handle.write(f".. Generated by scripts/base_layers.py from {source}\n\n")
        handle.write("\n".join(rst_table(rows, compared)) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Base-layer check of a metal-only change")
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out")
    parser.add_argument("--layer-properties", help="kit layer properties, by default from PDK_ROOT")
    arguments = parser.parse_args()
    start = time.monotonic()

    # Remove the tables of an earlier run, so that a failed run leaves none behind
    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        for suffix in ("txt", "rst"):
            path = os.path.join(arguments.out, f"{TABLE_NAME}.{suffix}")
            if os.path.exists(path):
                os.remove(path)

    status = 2
    try:
        properties = arguments.layer_properties
        if not properties:
            pdk_root = os.environ.get("PDK_ROOT")
            if not pdk_root:
                raise CheckError("PDK_ROOT is not set")
            properties = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
        layers = LayerSet(properties)
        say(f"layer names from {properties}")

        problems, cells, rows, compared = compare_gds(arguments, layers)
        for line in text_table(rows, compared):
            say(line)
        if arguments.out:
            write_tables(arguments.out, arguments, rows, compared)
            say(f"table of changed layers in {os.path.join(arguments.out, TABLE_NAME)}.txt and .rst")

        elapsed = time.monotonic() - start
        if problems:
            summary = "FAIL " + "; ".join(problems)
            status = 1
        else:
            summary = (f"PASS base layers match in {plural(cells, 'cell')}, "
                       f"{len(rows)} of {compared} layers differ, none of them a base layer")
            status = 0
        summary += f" ({elapsed:.0f} s)"
    except CheckError as error:
        summary = f"FAIL {error}"
    except Exception as error:
        traceback.print_exc()
        summary = f"FAIL the check stopped on {type(error).__name__}: {error}"
    say(summary)

    # Write the report
    if arguments.out:
        with open(os.path.join(arguments.out, "base_layers.rpt"), "w") as handle:
            handle.write("Generated by scripts/base_layers.py\n")
            handle.write(f"Base-layer check of {arguments.gds} against {arguments.base_gds}\n\n")
            handle.write("\n".join(report) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
