#!/usr/bin/env python3
"""Pins of a block's LEF abstract: write them as a table, compare an abstract with a table, or show that the comparison
fails on a moved and on a renamed pin.

A pin is its name, direction, use and every port shape (layer and rectangle in um); the macro's size comes first.
Antenna figures, which follow the routing inside the block, are not compared.

    lef_pins.py table LEF OUT               write the table of LEF to OUT
    lef_pins.py compare LEF TABLE           exit 1 unless LEF has exactly the pins of TABLE
    lef_pins.py bad-cases LEF TABLE --work DIR
"""

import argparse
import hashlib
import os
import re
import sys


class Failure(Exception):
    pass


def read_abstract(path):
    if not os.path.isfile(path):
        raise Failure(f"missing LEF {path}")
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                if len(words) != 5 or words[2] != "BY":
                    raise Failure(f"{path}:{number}: unread SIZE line")
                size = f"{words[1]} {words[3]}"
            elif words[0] == "PIN" and pin is None:
                if len(words) != 2:
                    raise Failure(f"{path}:{number}: unread PIN line")
                pin = words[1]
                if pin in pins:
                    raise Failure(f"{path}:{number}: pin {pin} twice")
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
                if not pins[pin]["shapes"]:
                    raise Failure(f"{path}:{number}: pin {pin} has no shape")
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif pin is not None and in_port and words[0] == "END":
                in_port = False
            elif pin is not None and in_port and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and in_port and words[0] == "RECT":
                numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
                if len(numbers) != 4 or layer is None:
                    raise Failure(f"{path}:{number}: unread RECT line")
                rect = " ".join(f"{float(value):.3f}" for value in numbers)
                pins[pin]["shapes"].append(f"{layer} {rect}")
    if pin is not None:
        raise Failure(f"{path}: pin {pin} has no END")
    if size is None:
        raise Failure(f"{path}: no SIZE")
    if not pins:
        raise Failure(f"{path}: no pins")
    return size, pins


def table_lines(size, pins):
    lines = [f"size {size}"]
    for name in sorted(pins):
        pin = pins[name]
        shapes = " ; ".join(sorted(pin["shapes"]))
        lines.append(f"pin {name} {pin['direction']} {pin['use']} {shapes}")
    return lines


def read_table(path):
    if not os.path.isfile(path):
        raise Failure(f"missing table {path}")
    size = None
    pins = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        words = line.split(" ", 4)
        if words[0] == "size" and len(words) == 3:
            size = f"{words[1]} {words[2]}"
        elif words[0] == "pin" and len(words) == 5:
            pins[words[1]] = {"direction": words[2], "use": words[3], "shapes": words[4].split(" ; ")}
        else:
            raise Failure(f"{path}:{number}: unparsed line")
    if size is None or not pins:
        raise Failure(f"{path}: no size or no pins")
    return size, pins


def compare(lef, table):
    size, pins = read_abstract(lef)
    want_size, want = read_table(table)
    problems = []
    if size != want_size:
        problems.append(f"outline {size} um, expected {want_size}")
    for name in sorted(set(want) - set(pins)):
        problems.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(want)):
        problems.append(f"pin {name} is new")
    for name in sorted(set(pins) & set(want)):
        got, expected = pins[name], want[name]
        for key in ("direction", "use"):
            if got[key] != expected[key]:
                problems.append(f"pin {name} {key} {got[key]}, expected {expected[key]}")
        if sorted(got["shapes"]) != sorted(expected["shapes"]):
            problems.append(f"pin {name} moved: {' ; '.join(sorted(got['shapes']))}, expected "
                            f"{' ; '.join(sorted(expected['shapes']))}")
    for problem in problems[:40]:
        print(f"lef_pins: FAIL {problem}")
    if len(problems) > 40:
        print(f"lef_pins: and {len(problems) - 40} more")
    if problems:
        print(f"lef_pins: FAIL {lef}: {len(problems)} differences from {table}")
        return 1
    print(f"lef_pins: PASS {lef}: outline {size} um and all {len(pins)} pins equal {table}")
    return 0


def write_table(lef, out):
    size, pins = read_abstract(lef)
    digest = hashlib.sha256(open(lef, "rb").read()).hexdigest()
    lines = [f"# Generated by scripts/lef_pins.py table from the Release 1.1 abstract (LEF sha256 {digest[:16]}). Do not edit.",
             "# size WIDTH HEIGHT in um; pin NAME DIRECTION USE then each port shape as LAYER X1 Y1 X2 Y2"]
    lines += table_lines(size, pins)
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"lef_pins: wrote {out}: outline {size} um, {len(pins)} pins")
    return 0


# A moved pin and a renamed pin, each in a copy of the abstract, must fail the comparison with the reason named
def bad_cases(lef, table, work):
    os.makedirs(work, exist_ok=True)
    text = open(lef).read()
    first = re.search(r"^  PIN (adc_x\[0\])$(.*?)^    PORT$(.*?)RECT +(\S+) +(\S+) +(\S+) +(\S+) ;", text, re.M | re.S)
    if not first:
        raise Failure(f"{lef}: no adc_x[0] pin with a RECT to plant faults in")
    cases = {}
    y1, y2 = float(first.group(5)), float(first.group(7))
    moved = (text[:first.start(5)] + f"{y1 + 0.84:g}" + text[first.end(5):first.start(7)] + f"{y2 + 0.84:g}"
             + text[first.end(7):])
    cases["moved"] = (moved, "pin adc_x[0] moved")
    renamed = re.sub(r"^  PIN adc_x\[0\]$", "  PIN adc_x_0", text, count=1, flags=re.M)
    renamed = re.sub(r"^  END adc_x\[0\]$", "  END adc_x_0", renamed, count=1, flags=re.M)
    cases["renamed"] = (renamed, "pin adc_x[0] is missing")
    failed = 0
    for name, (content, reason) in cases.items():
        path = os.path.join(work, f"{name}.lef")
        with open(path, "w") as handle:
            handle.write(content)
        log = os.path.join(work, f"{name}.log")
        saved = sys.stdout
        with open(log, "w") as handle:
            sys.stdout = handle
            try:
                status = compare(path, table)
            finally:
                sys.stdout = saved
        found = reason in open(log).read()
        if status == 0:
            print(f"lef_pins: FAIL the comparison passed the {name} pin")
            failed = 1
        elif not found:
            print(f"lef_pins: FAIL the {name} pin failed without '{reason}' (see {log})")
            failed = 1
        else:
            print(f"lef_pins: the {name} pin failed the comparison ({reason}), as it must")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("table", "compare", "bad-cases"))
    parser.add_argument("lef")
    parser.add_argument("other")
    parser.add_argument("--work")
    args = parser.parse_args()
    try:
        if args.action == "table":
            return write_table(args.lef, args.other)
        if args.action == "compare":
            return compare(args.lef, args.other)
        if not args.work:
            raise Failure("bad-cases needs --work")
        return bad_cases(args.lef, args.other, args.work)
    except Failure as failure:
        print(f"lef_pins: FAIL {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
