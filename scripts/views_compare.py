#!/usr/bin/env python3
"""Timing views of a changed layout against its base's"""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def fail(message):
    print(f"views compare: FAIL  {message}")
    sys.exit(1)


def parse(path):
    """Liberty as nested groups: (kind, name, attributes, children), attributes as {name: [values]}."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ("root", "", {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:end] if t != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ";"
            if after == "{":
                group = (token, ",".join(arguments), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1][2].setdefault(token, []).append(arguments)
                index = end + 2 if after == ";" else end + 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] != ";":
                end += 1
            stack[-1][2].setdefault(token, []).append([t.strip('"') for t in tokens[index + 2:end]])
            index = end + 1
            continue
        fail(f"{path}: cannot read the Liberty near '{' '.join(tokens[index:index + 6])}'")
    if len(stack) != 1:
        fail(f"{path}: the braces do not close")
    return root


def numbers(values):
    result = []
    for value in values:
        for part in value.replace('"', "").split(","):
            part = part.strip()
            if part:
                result.append(float(part))
    return result


def tables(root):
    """Every timing table and pin capacitance, keyed by pin, related pin, timing type, sense and table."""
    found = {}
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        fail("a view holds no library or more than one")
    cells = [group for group in libraries[0][3] if group[0] == "cell"]
    for cell in cells:
        for pin in cell[3]:
            if pin[0] not in ("pin", "bus"):
                continue
            pins = [pin] if pin[0] == "pin" else [p for p in pin[3] if p[0] == "pin"]
            for each in pins:
                for attribute in ("capacitance", "direction"):
                    if attribute in each[2]:
                        found[(each[1], attribute)] = tuple(each[2][attribute][0])
                for timing in each[3]:
                    if timing[0] != "timing":
                        continue
                    key = tuple(" ".join(timing[2].get(name, [[""]])[0])
                                for name in ("related_pin", "timing_type", "timing_sense", "when"))
                    for table in timing[3]:
                        values = numbers(v for row in table[2].get("values", []) for v in row)
                        found[(each[1],) + key + (table[0],)] = values
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base's view")
    parser.add_argument("changed", help="the changed layout's view")
    parser.add_argument("--report", type=float, required=True, help="list table entries that moved by more, in ns")
    args = parser.parse_args()

    # A port's pins, directions and capacitances must stay, and so must every arc; a new arc is listed
    base = tables(parse(args.base))
    changed = tables(parse(args.changed))
    failed = 0
    for key in sorted(set(base) - set(changed), key=str):
        print(f"views compare: FAIL  {' '.join(k for k in key if k)} is only in the base's view")
        failed += 1
    for key in sorted(set(changed) - set(base), key=str):
        if len(key) == 2:
            print(f"views compare: FAIL  pin {key[0]} has a {key[1]} only in the changed view")
            failed += 1
        else:
            print(f"views compare: new arc {' '.join(k for k in key if k)}")

    # List the entries that moved by more than the report bound, largest first
    moved = []
    unequal = 0
    for key in sorted(set(base) & set(changed), key=str):
        one, other = base[key], changed[key]
        if not isinstance(one, list):
            if one != other:
                print(f"views compare: FAIL  pin {key[0]} {key[1]} was {' '.join(one)}, is {' '.join(other)}")
                failed += 1
            continue
        if len(one) != len(other):
            # The writer sizes a table by the loads and slews it meets, so the entries no longer correspond
            print(f"views compare: {' '.join(k for k in key if k)} has {len(other)} entries against {len(one)}, "
                  f"not compared")
            continue
        changes = [b - a for a, b in zip(one, other)]
        largest = max(changes, key=abs, default=0.0)
        if largest:
            unequal += 1
        if abs(largest) > args.report:
            moved.append((largest, key))
    moved.sort(key=lambda item: -abs(item[0]))
    print(f"views compare: {len(base)} tables and pin attributes, {unequal} tables differ, {len(moved)} by more than "
          f"{args.report} ns")
    for change, key in moved[:12]:
        print(f"views compare:   {change:+.4f} ns  {' '.join(k for k in key if k)}")
    print(f"views compare: {'FAIL' if failed else 'PASS'}  ports and arcs of {args.changed} against {args.base}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
