#!/usr/bin/env python3
"""Base-layer check of a metal-only change"""

import argparse
import collections
import gzip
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
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
EXAMPLES = 5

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

    def label(self, key):
        name = self.names.get(key)
        return f"{name} {key[0]}/{key[1]}" if name else f"{key[0]}/{key[1]}"


# GDS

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


def base_cells(layout, top, indexes):
    """Cells below the top that hold base-layer shapes, themselves or through their children"""
    below = set(top.called_cells()) | {top.cell_index()}
    carrying = set()
    for index in layout.each_cell_bottom_up():
        if index not in below:
            continue
        cell = layout.cell(index)
        if any(not cell.shapes(layer).is_empty() for layer in indexes) or \
                any(child in carrying for child in cell.each_child_cell()):
            carrying.add(index)
    return carrying


def instance_key(layout, instance):
    trans = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
    array = ()
    if instance.is_regular_array():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb)
    return (layout.cell_name(instance.cell_index), trans) + array


def instance_counts(layout, cell, carrying):
    counts = collections.Counter()
    for instance in cell.each_inst():
        if instance.cell_index in carrying:
            counts[instance_key(layout, instance)] += 1
    return counts


def pick_instances(layout, cell, wanted):
    """Copy the instances named in wanted into a scratch cell, to flatten them per layer"""
    left = collections.Counter(wanted)
    masters = {layout.cell(key[0]).cell_index() for key in wanted}
    scratch = layout.create_cell(f"{cell.name}$base_layers")
    for instance in cell.each_inst():
        if instance.cell_index not in masters:
            continue
        key = instance_key(layout, instance)
        if left[key] > 0:
            left[key] -= 1
            scratch.insert(instance.cell_inst)
    return scratch


def describe(layout, key):
    name, trans = key[0], key[1]
    return f"{name} at {db.ICplxTrans.from_s(trans).to_itrans(layout.dbu)}"


def region_of(cell, index, recursive=False):
    if index is None:
        return db.Region()
    if recursive:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.shapes(index))


def texts_of(cell, index):
    if index is None:
        return collections.Counter()
    return collections.Counter(str(text) for text in db.Texts(cell.shapes(index)).each())


def compare_gds(arguments, layers):
    base, base_top = read_gds(arguments.base_gds, arguments.top)
    new, new_top = read_gds(arguments.gds, arguments.top)
    if abs(base.dbu - new.dbu) > 1e-12:
        raise CheckError(f"database units differ, {base.dbu} against {new.dbu} um")

    # Pair the base layers of both files
    keys = sorted(layer_keys(base, arguments.base_gds) | layer_keys(new, arguments.gds))
    base_keys = [key for key in keys if layers.is_base(key)]
    say(f"{len(keys)} layers in the two files, {len(base_keys)} compared as base layers: "
        + ", ".join(layers.label(key) for key in base_keys))
    say("not compared: " + ", ".join(layers.label(key) for key in keys if not layers.is_base(key)))
    pairs = [(key, base.find_layer(*key), new.find_layer(*key)) for key in base_keys]

    # Find the cells that carry base layers
    base_carrying = base_cells(base, base_top, [pair[1] for pair in pairs if pair[1] is not None])
    new_carrying = base_cells(new, new_top, [pair[2] for pair in pairs if pair[2] is not None])
    names = {base.cell_name(index) for index in base_carrying} | {new.cell_name(index) for index in new_carrying}
    names = sorted(names)
    say(f"{plural(len(names), 'cell')} hold base layers, {len(base_carrying)} in the base and {len(new_carrying)} "
        "in the change")

    # Compare each cell's own shapes and its instances of base cells
    shape_diffs = collections.defaultdict(list)
    instance_diffs = []
    only_one = []
    for name in names:
        base_cell, new_cell = base.cell(name), new.cell(name)
        if base_cell is None or new_cell is None:
            only_one.append(name)
            continue
        for key, base_index, new_index in pairs:
            polygons = (region_of(base_cell, base_index) ^ region_of(new_cell, new_index)).count()
            labels = texts_of(base_cell, base_index)
            labels.subtract(texts_of(new_cell, new_index))
            labels = sum(abs(count) for count in labels.values())
            if polygons or labels:
                shape_diffs[key].append((name, polygons, labels))
        base_counts = instance_counts(base, base_cell, base_carrying)
        new_counts = instance_counts(new, new_cell, new_carrying)
        if base_counts != new_counts:
            instance_diffs.append((base_cell, new_cell, base_counts - new_counts, new_counts - base_counts))
        if name == arguments.top:
            say(f"top cell {name}: {plural(sum(base_counts.values()), 'instance')} of base cells in the base, "
                f"{sum(new_counts.values())} in the change")
    if only_one:
        say(f"{len(only_one)} base cells are in one file only: {examples(only_one)}")

    # Report per layer
    problems = []
    for key in base_keys:
        for name, polygons, labels in shape_diffs.get(key, []):
            say(f"{layers.label(key)}: own shapes of {name} differ by {plural(polygons, 'polygon')} and "
                f"{plural(labels, 'label')}")
    if shape_diffs:
        cells = {entry[0] for entries in shape_diffs.values() for entry in entries}
        problems.append(f"gds shapes differ in {plural(len(cells), 'cell')} on "
                        + ", ".join(layers.label(key) for key in base_keys if key in shape_diffs))

    # Flatten only the changed instances to show which layers they touch
    for base_cell, new_cell, removed, added in instance_diffs:
        say(f"instances in {base_cell.name}: {sum(removed.values())} only in the base, {sum(added.values())} only in "
            "the change")
        for side, layout, keys in (("base", base, removed), ("change", new, added)):
            if keys:
                say(f"only in the {side}: {examples([describe(layout, key) for key in keys])}")
        base_scratch = pick_instances(base, base_cell, removed)
        new_scratch = pick_instances(new, new_cell, added)
        touched = []
        for key, base_index, new_index in pairs:
            polygons = (region_of(base_scratch, base_index, True) ^ region_of(new_scratch, new_index, True)).count()
            if polygons:
                touched.append(layers.label(key))
                say(f"{layers.label(key)}: changed instances in {base_cell.name} differ by "
                    f"{plural(polygons, 'polygon')}")
        if not touched:
            say(f"changed instances in {base_cell.name} touch no base layer after flattening")
    if instance_diffs or only_one:
        cells = [entry[0].name for entry in instance_diffs]
        problems.append(f"gds instances of base cells differ in {plural(len(cells), 'cell')} ({examples(cells)})"
                        if cells else f"gds base cells in one file only ({examples(only_one)})")

    if not problems:
        say(f"gds: {len(base_keys)} base layers match in {plural(len(names), 'cell')}")
    return problems, len(names)


# DEF

def read_components(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    say(f"reading the components of {path}")
    opener = gzip.open if path.endswith(".gz") else open
    design = units = declared = None
    components = {}
    tokens = []
    start = 0
    inside = False
    try:
        with opener(path, "rt") as handle:
            for number, line in enumerate(handle, 1):
                if not inside:
                    match = re.match(r"\s*(DESIGN|UNITS DISTANCE MICRONS|COMPONENTS)\s+(\S+)\s*;", line)
                    if match and match[1] == "DESIGN":
                        design = match[2]
                    elif match and match[1] == "UNITS DISTANCE MICRONS":
                        units = match[2]
                    elif match:
                        declared = int(match[2])
                        inside = True
                    continue
                words = line.split()
                if words[:2] == ["END", "COMPONENTS"] and not tokens:
                    break
                if words and not tokens:
                    start = number
                for word in words:
                    if word != ";":
                        tokens.append(word)
                        continue
                    name, entry = parse_component(tokens, path, start)
                    if name in components:
                        raise CheckError(f"{path}:{start}: component {name} is placed twice")
                    components[name] = entry
                    tokens = []
            else:
                raise CheckError(f"{path} has no complete COMPONENTS section")
    except (OSError, UnicodeDecodeError, EOFError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if design is None or units is None:
        raise CheckError(f"{path} has no DESIGN or UNITS statement")
    if declared != len(components):
        raise CheckError(f"{path} declares {declared} components and lists {len(components)}")
    return design, units, components


def parse_component(tokens, path, line):
    def unparsed():
        return CheckError(f"{path}:{line}: unparsed component: {' '.join(tokens)[:120]}")

    if len(tokens) < 3 or tokens[0] != "-":
        raise unparsed()
    master = tokens[2]
    status, location, orientation = "UNPLACED", None, None
    position = 3
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise unparsed()
        keyword = tokens[position + 1]
        position += 2
        if keyword in PLACEMENTS:
            words = tokens[position:position + 5]
            if len(words) < 5 or words[0] != "(" or words[3] != ")" or words[4] not in ORIENTATIONS:
                raise unparsed()
            try:
                location = (int(words[1]), int(words[2]))
            except ValueError:
                raise unparsed()
            status, orientation = keyword, words[4]
            position += 5
        elif keyword == "UNPLACED":
            status = "UNPLACED"
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "HALO", "ROUTEHALO", "GENERATE",
                         "PROPERTY"):
            # Skip attributes that do not place the cell
            end = position
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            if end == position:
                raise unparsed()
            position = end
        else:
            raise unparsed()
    return tokens[1], (master, status, location, orientation)


def compare_def(arguments):
    base_design, base_units, base = read_components(arguments.base_def)
    new_design, new_units, new = read_components(arguments.def_file)
    for path, design in ((arguments.base_def, base_design), (arguments.def_file, new_design)):
        if design != arguments.top:
            raise CheckError(f"{path} holds design {design}, not {arguments.top}")
    if base_units != new_units:
        raise CheckError(f"DEF units differ, {base_units} against {new_units} per um")
    say(f"{len(base)} components in the base, {len(new)} in the change")

    # Sort the differences by kind
    kinds = {kind: [] for kind in ("added", "removed", "resized", "moved", "turned", "status changed")}
    for name, (master, status, location, orientation) in base.items():
        other = new.get(name)
        if other is None:
            kinds["removed"].append(name)
            continue
        if other[0] != master:
            kinds["resized"].append(f"{name} ({master} to {other[0]})")
        if other[1] != status:
            kinds["status changed"].append(f"{name} ({status} to {other[1]})")
        if other[2] != location:
            kinds["moved"].append(f"{name} ({location} to {other[2]})")
        if other[3] != orientation:
            kinds["turned"].append(f"{name} ({orientation} to {other[3]})")
    kinds["added"] = [name for name in new if name not in base]

    problems = []
    for kind, names in kinds.items():
        if names:
            say(f"components {kind}: {len(names)}, {examples(names)}")
            problems.append(f"{len(names)} {kind}")
    if problems:
        return ["def components " + ", ".join(problems)], len(base)
    say(f"def: {len(base)} components match in master, status, location and orientation")
    return [], len(base)


def main():
    parser = argparse.ArgumentParser(description="Base-layer check of a metal-only change")
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out")
    parser.add_argument("--layer-properties", help="kit layer properties, by default from PDK_ROOT")
    arguments = parser.parse_args()
    start = time.monotonic()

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

        gds_problems, cells = compare_gds(arguments, layers)
        def_problems, components = compare_def(arguments)
        problems = gds_problems + def_problems
        elapsed = time.monotonic() - start
        if problems:
            summary = "FAIL " + "; ".join(problems)
            status = 1
        else:
            summary = f"PASS base layers match in {plural(cells, 'cell')}, {components} components unchanged"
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
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "base_layers.rpt"), "w") as handle:
            handle.write(f"Base-layer check of {arguments.gds} and {arguments.def_file}\n")
            handle.write(f"against {arguments.base_gds} and {arguments.base_def}\n\n")
            handle.write("\n".join(report) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
