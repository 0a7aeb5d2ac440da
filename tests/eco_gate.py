#!/usr/bin/env python3
"""Gate of the Release 1.1 frame skip ECO.

Reads the ECO stage's report and its timing in each mode, and the patch's summary, and fails on a moved start cell, a
router or antenna violation, a slew or capacitance violation, negative slack, or an except list of the ECO's sign-off
configuration that differs from the cells that the patch removed. Every figure it needs must be present.
"""

import json
import pathlib
import re
import sys

build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/frame_skip")
config = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else "signoff/chios_ofdr_eco.toml")
problems = []


def stop(message):
    sys.exit(f"eco gate: {message}")


report_file = build / "reports" / "eco_frame_skip.rpt"
if not report_file.is_file():
    stop(f"{report_file} is missing")
table = {}
counts = {}
for line in report_file.read_text().splitlines():
    parts = line.split()
    if not parts or parts[0] in ("stage", "start_db") or parts == ["figure", "after_patch", "final"]:
        continue
    try:
        if len(parts) == 3:
            table[parts[0]] = (float(parts[1]), float(parts[2]))
        elif len(parts) == 2:
            counts[parts[0]] = float(parts[1])
        else:
            raise ValueError
    except ValueError:
        stop(f"{report_file} has a line it cannot read: {line}")
for key in ("setup_slow", "hold_slow", "hold_fast", "slew", "capacitance"):
    if key not in table:
        stop(f"{report_file} has no {key}")
for key in ("start_cells_moved", "logic_added", "logic_removed", "logic_moved", "logic_resized", "nets_rerouted",
            "router_violations", "antenna_violations", "hold_target_ns"):
    if key not in counts:
        stop(f"{report_file} has no {key}")
print(f"eco gate: {counts['logic_added']:.0f} cells added, {counts['logic_removed']:.0f} removed, "
      f"{counts['logic_resized']:.0f} resized, {counts['logic_moved']:.0f} moved, "
      f"{counts['nets_rerouted']:.0f} nets routed again")
print(f"eco gate: setup at slow {table['setup_slow'][0]:+.3f} after the patch, {table['setup_slow'][1]:+.3f} ns final; "
      f"hold at fast {table['hold_fast'][0]:+.3f}, {table['hold_fast'][1]:+.3f} ns")
if counts["start_cells_moved"] or counts["logic_moved"]:
    problems.append(f"{counts['start_cells_moved']:.0f} start cells moved")
for key in ("router_violations", "antenna_violations"):
    if counts[key]:
        problems.append(f"{counts[key]:.0f} {key.replace('_', ' ')}")
for key in ("slew", "capacitance"):
    if table[key][1]:
        problems.append(f"{table[key][1]:.0f} {key} violations after the ECO")
for key in ("setup_slow", "hold_slow", "hold_fast"):
    if table[key][1] < 0:
        problems.append(f"{key} {table[key][1]:+.3f} ns after the ECO")

# Timing of each mode at each corner
for mode in ("func", "shift"):
    mode_file = build / "reports" / f"eco_frame_skip_{mode}.rpt"
    if not mode_file.is_file():
        stop(f"{mode_file} is missing")
    corners = {}
    for line in mode_file.read_text().splitlines():
        match = re.fullmatch(r"(\w+) setup_ns (-?[\d.]+) hold_ns (-?[\d.]+)", line.strip())
        if match:
            corners[match[1]] = (float(match[2]), float(match[3]))
        elif line.strip() != f"mode {mode}":
            stop(f"{mode_file} has a line it cannot read: {line}")
    for corner in ("slow", "fast"):
        if corner not in corners:
            stop(f"{mode_file} has no {corner} corner")
        setup, hold = corners[corner]
        print(f"eco gate: {mode} mode at {corner}, setup {setup:+.3f} ns, hold {hold:+.3f} ns")
        if setup < 0 or hold < 0:
            problems.append(f"negative slack in {mode} mode at {corner}")

# The sign-off configuration's except list must be the patch's removed cells, no more and no fewer
summary_file = build / "eco" / "patch.json"
if not summary_file.is_file():
    stop(f"{summary_file} is missing")
removed = set(json.loads(summary_file.read_text())["removed"])
text = config.read_text()
match = re.search(r"^except = \[\n(.*?)^\]", text, re.M | re.S)
if not match:
    stop(f"{config} has no except list")
listed = set()
for line in match.group(1).splitlines():
    item = re.fullmatch(r'\s*"((?:[^"\\]|\\.)*)",?', line)
    if not item:
        stop(f"{config} has an except line it cannot read: {line}")
    listed.add(item.group(1).replace("\\\\", "\\"))
if listed != removed:
    extra = sorted(listed - removed)
    missing = sorted(removed - listed)
    problems.append(f"the except list of {config} differs from the removed cells: {len(extra)} listed but not removed "
                    f"{extra[:2]}, {len(missing)} removed but not listed {missing[:2]}")
else:
    print(f"eco gate: the except list of {config} is the {len(removed)} cells that the patch removed")
if counts["logic_removed"] != len(removed):
    problems.append(f"the stage removed {counts['logic_removed']:.0f} cells and the patch {len(removed)}")

for problem in problems:
    print(f"eco gate: FAIL: {problem}")
sys.exit(1 if problems else 0)
