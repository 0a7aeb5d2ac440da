#!/usr/bin/env python3
# Strict antenna check

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree

DECK_NAME = "antenna.drc"


class CheckError(Exception):
    pass


def edit(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        raise CheckError(f"the kit's deck matched the {what} edit {count} times, expected once")
    return result


def strict_deck(kit_deck, deck_dir):
    """The kit's antenna deck, with a diode counted only on the layers at and above the one where it joins the net."""
    with open(kit_deck) as handle:
        text = handle.read()

    # Read the diode area limit before the flag that uses it is removed
    found = re.findall(r"""put\('has_diode', area\(d\) > ([0-9.]+) \? 1 : 0\)""", text)
    if len(found) != 1:
        raise CheckError(f"the kit's deck sets has_diode {len(found)} times, expected once")
    diode_area = found[0]

    # Run from another folder with the kit's rule values
    text = edit(text, r"^(\s*)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$",
                lambda match: f"{match.group(1)}script_dir = '{deck_dir}'", "script_dir")

    # Zero each layer's ratio where a diode is already on the net at that layer
    text = edit(text,
                r"""^(\s*)\{ var => eval\(layer\.to_s\) \},\n(\s*)"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)"$""",
                lambda match: (f"{match.group(1)}{{ 'd' => diode, var => eval(layer.to_s) }},\n"
                               f"{match.group(2)}\"put('#{{ratio_name}}', area(d) > {diode_area} ? 0 : "
                               f"area(#{{var}}) / area)\""),
                "per-layer ratio")

    # Treat every gate as unprotected by the diode flag
    text = edit(text, r"""put\('has_diode', area\(d\) > [0-9.]+ \? 1 : 0\)""",
                lambda match: "put('has_diode', 0)", "has_diode")
    return text


def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"klayout wrote no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot read the report {path}: {error}")
    if root.tag != "report-database":
        raise CheckError(f"{path} is not a KLayout report database")

    categories = [name.text.strip() for name in root.findall("./categories/category/name") if name.text]
    if not categories:
        raise CheckError(f"the report {path} lists no categories")
    counts = collections.Counter()
    for item in root.findall("./items/item"):
        category = item.findtext("category")
        if category is None:
            raise CheckError(f"the report {path} has an item without a category")
        counts[category.strip().strip("'")] += 1
    unknown = set(counts) - set(categories)
    if unknown:
        raise CheckError(f"the report {path} has items in unlisted categories: {', '.join(sorted(unknown))}")
    return categories, counts


def run_klayout(klayout, deck, gds, top, report, log_path, threads, timeout):
    command = [klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    print("antenna strict: " + " ".join(command), flush=True)

    # Pass the deck's progress lines through and keep them in the log
    with open(log_path, "w") as log, subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                                      text=True) as process:
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        errors = []
        for line in process.stdout:
            log.write(line)
            print("  " + line.rstrip(), flush=True)
            if line.startswith("ERROR:"):
                errors.append(line.strip())
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    if timed_out:
        raise CheckError(f"klayout ran past the time-out of {timeout} s")
    if status != 0:
        raise CheckError(f"klayout exited with {status}, see {log_path}")

    # An error while klayout writes the report still ends with status 0
    if errors:
        raise CheckError(f"klayout reported {errors[0]}")


def main():
    parser = argparse.ArgumentParser(description="Strict antenna check")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds")
    arguments = parser.parse_args()
    start = time.monotonic()

    try:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise CheckError("PDK_ROOT is not set")
        deck_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
        kit_deck = os.path.join(deck_dir, DECK_NAME)
        if not os.path.isfile(kit_deck):
            raise CheckError(f"no kit deck {kit_deck}")
        if not os.path.isfile(arguments.gds):
            raise CheckError(f"no layout {arguments.gds}")
        klayout = shutil.which("klayout")
        if not klayout:
            raise CheckError("klayout is not on PATH")

        # Write the strict deck next to its results
        out = os.path.abspath(arguments.out)
        os.makedirs(out, exist_ok=True)
        deck = os.path.join(out, "antenna_strict.drc")
        with open(deck, "w") as handle:
            handle.write(strict_deck(kit_deck, deck_dir))
        print(f"antenna strict: wrote {deck} from {kit_deck}", flush=True)

        # Start from no report, so a stale one is never read
        report = os.path.join(out, "antenna_strict.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        log_path = os.path.join(out, "antenna_strict.log")
        run_klayout(klayout, deck, os.path.abspath(arguments.gds), arguments.top, report, log_path, arguments.threads,
                    arguments.timeout)

        categories, counts = read_report(report)
    except CheckError as error:
        print(f"antenna strict: FAIL  {error}")
        return 1

    # One line a category, then the verdict
    width = max(len(name) for name in categories)
    for name in categories:
        mark = "FAIL" if counts[name] else "ok"
        print(f"antenna strict: {name:<{width}} {counts[name]:>6} {mark}")
    total = sum(counts.values())
    minutes = (time.monotonic() - start) / 60
    if total:
        failing = sum(1 for name in categories if counts[name])
        print(f"antenna strict: FAIL  {total} markers in {failing} of {len(categories)} categories "
              f"on {arguments.top} ({minutes:.1f} min), report in {report}")
        return 1
    print(f"antenna strict: PASS  0 markers in {len(categories)} categories on {arguments.top} ({minutes:.1f} min)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
