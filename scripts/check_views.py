#!/usr/bin/env python3
# Hand-off view check

import argparse
import os
import re
import sys

VIEW_SUFFIXES = (".gds", ".lef", "_slow.lib", "_fast.lib", "_shift_slow.lib", "_shift_fast.lib", ".v", ".spef",
                 "_func.sdc", "_shift.sdc")
# Clock periods in ns and the scan enable's case value of each mode's constraints
MODES = {
    "func": ({"clk": 7.8125, "aclk": 15.625}, "0"),
    "shift": ({"clk": 40.0, "aclk": 40.0}, "1"),
}
CORNERS = ("slow", "fast")
TOLERANCE = 0.001


class ViewError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, good, text):
        if good:
            self.passed += 1
        else:
            self.failed += 1
            print(f"views check: FAIL  {text}")
        return good


# Orientation of a DEF pin as a map of its shape's corners
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def read_def(path):
    """Die outline and pins of a DEF, which is read only up to the end of its PINS section."""
    units = None
    die = None
    pins = {}
    statement = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                name, pin = parse_def_pin(statement, path)
                pins[name] = pin
                statement = []
    if units is None or die is None or not in_pins:
        raise ViewError(f"{path} has no UNITS, DIEAREA or PINS section")
    if statement:
        raise ViewError(f"{path} ends inside a pin: {' '.join(statement[:6])}")
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(value / units for value in box)) for layer, box in pin["shapes"]]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, pins


def parse_def_pin(words, path):
    if words[0] != "-":
        raise ViewError(f"{path}: cannot read pin statement {' '.join(words[:6])}")
    name = words[1].replace("\\", "")
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    boxes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            numbers = [float(value) for value in words[index + 2:index + 10] if value not in ("(", ")")]
            boxes.append((layer, numbers[:4]))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = float(words[index + 2]), float(words[index + 3])
            turn = ORIENTATIONS[words[index + 5]]
            for layer, (x0, y0, x1, y1) in boxes:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = [corner[0] + x for corner in corners]
                ys = [corner[1] + y for corner in corners]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            boxes = []
        index += 1
    if boxes:
        raise ViewError(f"{path}: pin {name} has shapes without a location")
    return name, pin


def read_lef(path, top):
    """Size and pins of one macro of a LEF."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0] == "#":
                continue
            if words[0] == "MACRO":
                macro = words[1]
                continue
            if macro != top:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                layer = None
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                try:
                    box = tuple(float(word) for word in words[1:5])
                except ValueError:
                    raise ViewError(f"{path}:{number}: cannot read {line.strip()}")
                pin["shapes"].append((layer, box))
            elif words[0] == "END" and words[1:2] == [top]:
                macro = None
    return size, pins


TOKEN = re.compile(r'\\[ \t]*\r?\n|\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', re.S)


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}: cannot read Liberty at line {text.count(chr(10), 0, position) + 1}")
        word = match.group(0)
        position = match.end()
        if word.isspace() or word.startswith("/*") or word.startswith("\\"):
            continue
        found.append(word.strip('"') if word.startswith('"') else word)
    return found


def read_liberty(path):
    """Liberty groups as (name, arguments, attributes, children)."""
    with open(path) as handle:
        words = tokens(handle.read(), path)
    index = 0

    def expect(word):
        nonlocal index
        if index >= len(words) or words[index] != word:
            near = " ".join(words[max(0, index - 3):index + 3])
            raise ViewError(f"{path}: expected '{word}' near '{near}'")
        index += 1

    def group_body():
        nonlocal index
        attributes = {}
        children = []
        while index < len(words) and words[index] != "}":
            name = words[index]
            index += 1
            if words[index] == ":":
                index += 1
                attributes[name] = words[index]
                index += 1
                if index < len(words) and words[index] == ";":
                    index += 1
                continue
            expect("(")
            arguments = []
            while words[index] != ")":
                if words[index] != ",":
                    arguments.append(words[index])
                index += 1
            expect(")")
            if index < len(words) and words[index] == "{":
                index += 1
                child_attributes, grandchildren = group_body()
                expect("}")
                children.append((name, arguments, child_attributes, grandchildren))
            else:
                attributes.setdefault(name, arguments)
                if index < len(words) and words[index] == ";":
                    index += 1
        return attributes, children

    attributes, children = group_body()
    if index != len(words) or len(children) != 1 or children[0][0] != "library":
        raise ViewError(f"{path}: not one library group")
    return children[0]


def find_cell(library, top):
    for name, arguments, attributes, children in library[3]:
        if name == "cell" and arguments == [top]:
            return children
    return None


def liberty_pins(cell):
    pins = {}
    for name, arguments, attributes, children in cell:
        if name == "pin":
            pins[arguments[0]] = (attributes, children)
        elif name == "bus":
            for child in children:
                if child[0] == "pin":
                    pins[child[1][0]] = (child[2], child[3])
    return pins


def first_clock_rise(pin, clock):
    """Values of the first rising delay table of a pin whose arc starts at the clock."""
    for name, arguments, attributes, children in pin[1]:
        if name == "timing" and attributes.get("related_pin") == clock:
            for table in children:
                if table[0] == "cell_rise":
                    return tuple(table[2].get("values", []))
    return None


def minimum_period(pin):
    for name, arguments, attributes, children in pin[1]:
        if name == "timing" and attributes.get("timing_type") == "minimum_period":
            for table in children:
                if table[0] == "rise_constraint":
                    return tuple(table[2].get("values", []))
    return None


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def check_lef(report, path, top, die_size, def_pins):
    print(f"views check: abstract {path}")
    size, pins = read_lef(path, top)
    if not report.check(size is not None, f"abstract has no macro {top} with a SIZE"):
        return
    report.check(same_box(size, die_size),
                 f"abstract SIZE {size[0]:g} BY {size[1]:g}, the die is {die_size[0]:g} BY {die_size[1]:g}")
    for name, supply_use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if report.check(pin is not None, f"abstract has no pin {name}"):
            report.check(pin["use"] == supply_use, f"abstract pin {name} has USE {pin['use']}, not {supply_use}")
    missing_shapes = 0
    for name, def_pin in sorted(def_pins.items()):
        pin = pins.get(name)
        if not report.check(pin is not None, f"abstract has no pin {name}"):
            continue
        report.check(pin["direction"] == def_pin["direction"],
                     f"abstract pin {name} is {pin['direction']}, the layout's is {def_pin['direction']}")
        for layer, box in def_pin["shapes"]:
            found = any(layer == lef_layer and same_box(box, lef_box) for lef_layer, lef_box in pin["shapes"])
            if not report.check(found, f"abstract pin {name} lacks its {layer} shape at {box}"):
                missing_shapes += 1
    extra = sorted(set(pins) - set(def_pins))
    report.check(not extra, f"abstract pins that the layout lacks: {' '.join(extra[:8])}")
    layers = sorted({layer for pin in pins.values() for layer, box in pin["shapes"]})
    print(f"views check: abstract {size[0]:g} by {size[1]:g} um, {len(pins)} pins on {', '.join(layers)}, "
          f"{missing_shapes} layout pin shapes missing")


def check_liberty(report, path, top, def_pins, clock):
    print(f"views check: timing model {path}")
    library = read_liberty(path)
    cell = find_cell(library, top)
    if not report.check(cell is not None, f"{os.path.basename(path)} has no cell {top}"):
        return None
    pins = liberty_pins(cell)
    for name, def_pin in sorted(def_pins.items()):
        if def_pin["use"] != "SIGNAL":
            continue
        if not report.check(name in pins, f"{os.path.basename(path)} has no pin {name}"):
            continue
        direction = pins[name][0].get("direction", "").upper()
        report.check(direction == def_pin["direction"],
                     f"{os.path.basename(path)} pin {name} is {direction}, the layout's is {def_pin['direction']}")
    clocked = sum(1 for pin in pins.values() for group in pin[1]
                  if group[0] == "timing" and group[2].get("related_pin") == clock)
    report.check(clocked > 0, f"{os.path.basename(path)} has no arc related to {clock}")
    print(f"views check: {os.path.basename(path)} has {len(pins)} pins, {clocked} arcs related to {clock}, "
          f"nominal {library[2].get('nom_voltage')} V and {library[2].get('nom_temperature')} C")
    return pins


def check_sdc(report, path, mode):
    """Clock periods and the scan enable's case analysis of a mode's written constraints."""
    periods, scan_case = MODES[mode]
    text = open(path).read()
    found = {}
    for match in re.finditer(r"create_clock -name (\S+) -period ([\d.]+)", text):
        found[match[1]] = float(match[2])
    for clock, period in periods.items():
        report.check(clock in found and abs(found[clock] - period) < TOLERANCE,
                     f"{mode} constraints give {clock} a period of {found.get(clock)}, not {period} ns")
    case = re.search(r"set_case_analysis (\S+) \[get_ports \{?scan_en\}?\]", text)
    report.check((case[1] if case else None) == scan_case,
                 f"{mode} constraints hold scan_en at {case[1] if case else 'no value'}, not {scan_case or 'no value'}")
    print(f"views check: {mode} constraints, " + ", ".join(f"{clock} {period:g} ns" for clock, period in found.items()))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed DEF.")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--top", required=True, help="block name")
    parser.add_argument("--clock", default="clk", help="clock of the compared arcs")
    parser.add_argument("--output", default="dma_valid", help="output whose clock arc must differ by corner")
    arguments = parser.parse_args()
    report = Report()
    top = arguments.top

    # Check that every view is there
    for suffix in VIEW_SUFFIXES:
        path = os.path.join(arguments.views, top + suffix)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        report.check(size > 0, f"{path} is missing or empty")
    print(f"views check: {report.passed} of {len(VIEW_SUFFIXES)} views present")

    # Read the routed design's outline and ports
    width, height, def_pins = read_def(arguments.def_file)
    signals = sum(1 for pin in def_pins.values() if pin["use"] == "SIGNAL")
    print(f"views check: layout {width:g} by {height:g} um, {len(def_pins)} pins, {signals} of them signals")

    # Check the abstract
    lef_path = os.path.join(arguments.views, top + ".lef")
    if os.path.isfile(lef_path):
        check_lef(report, lef_path, top, (width, height), def_pins)

    # Check each mode's constraints
    for mode in MODES:
        path = os.path.join(arguments.views, f"{top}_{mode}.sdc")
        if os.path.isfile(path):
            check_sdc(report, path, mode)

    # Check each corner's timing model
    models = {}
    for corner in CORNERS:
        path = os.path.join(arguments.views, f"{top}_{corner}.lib")
        if os.path.isfile(path):
            models[corner] = check_liberty(report, path, top, def_pins, arguments.clock)

    # Compare the corners, which a session with both loaded mixes
    if all(models.get(corner) for corner in CORNERS):
        tables = {corner: first_clock_rise(models[corner].get(arguments.output, ({}, [])), arguments.clock)
                  for corner in CORNERS}
        if report.check(all(tables.values()), f"no {arguments.clock} to {arguments.output} rise table in a model"):
            print(f"views check: {arguments.clock} to {arguments.output} rise, first entry "
                  + ", ".join(f"{tables[corner][0].split(',')[0]} ns {corner}" for corner in CORNERS))
            report.check(tables["slow"] != tables["fast"],
                         f"same {arguments.clock} to {arguments.output} rise table in the slow and the fast model")
        compared = 0
        for clock_pin in sorted(models["slow"]):
            periods = {corner: minimum_period(models[corner].get(clock_pin, ({}, []))) for corner in CORNERS}
            if periods["slow"] is None and periods["fast"] is None:
                continue
            compared += 1
            report.check(periods["slow"] != periods["fast"],
                         f"same minimum period of {clock_pin} in the slow and the fast model: {periods['slow']}")
            print(f"views check: minimum period of {clock_pin}, "
                  + ", ".join(f"{periods[corner][0] if periods[corner] else 'none'} ns {corner}" for corner in CORNERS))
        if not compared:
            print("views check: not compared: neither model gives a clock pin a minimum period")

    # Check each corner's shift-mode model, which must time every scan input and output
    for corner in CORNERS:
        path = os.path.join(arguments.views, f"{top}_shift_{corner}.lib")
        if not os.path.isfile(path):
            continue
        pins = check_liberty(report, path, top, def_pins, arguments.clock)
        if not pins:
            continue
        scan_pins = sorted(name for name in def_pins if re.fullmatch(r"scan_(in|out)\[\d+\]", name))
        report.check(scan_pins, f"the layout has no scan ports for {os.path.basename(path)}")
        timed = [name for name in scan_pins if any(group[0] == "timing" for group in pins.get(name, ({}, []))[1])]
        for name in scan_pins:
            report.check(name in timed, f"{os.path.basename(path)} has no arc of {name}")
        print(f"views check: {os.path.basename(path)} times {len(timed)} of {len(scan_pins)} scan ports")

    print(f"views check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ViewError, IndexError, KeyError, ValueError) as error:
        print(f"views check: FAIL  cannot run: {error}")
        sys.exit(1)
