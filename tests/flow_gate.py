#!/usr/bin/env python3
# Routed flow gate

import pathlib
import re
import sys

build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/chios_ofdr")
level = sys.argv[2] if len(sys.argv) > 2 else "chios_ofdr"
pending = pathlib.Path("signoff/pending").read_text()


def listed(check):
    return re.search(rf"^{level}:{check}\b", pending, re.M) is not None


problems = []

# Read the final stage summary
summary_file = build / "reports" / "final.summary.rpt"
if not summary_file.is_file():
    sys.exit(f"flow gate: {summary_file} is missing")
figures = {}
for line in summary_file.read_text().splitlines():
    parts = line.split()
    if len(parts) == 2:
        figures[parts[0]] = parts[1]
for key in ("worst_setup_slack_ns", "worst_hold_slack_ns", "tns_ns"):
    if key not in figures:
        sys.exit(f"flow gate: {summary_file} has no {key}")
setup = float(figures["worst_setup_slack_ns"])
hold = float(figures["worst_hold_slack_ns"])
print(f"flow gate: routed setup slack {setup:+.3f} ns, hold slack {hold:+.3f} ns")
if (setup < 0 or hold < 0) and not listed("slack"):
    problems.append("negative slack that signoff/pending does not list")

# Count the router's violations after detailed routing and after the ECO
for stage in ("detail_route", "eco"):
    drc_file = build / "reports" / f"{stage}.drc.rpt"
    if not drc_file.is_file():
        sys.exit(f"flow gate: {drc_file} is missing")
    drc_text = drc_file.read_text()
    violations = len(re.findall(r"^violation type", drc_text, re.M))
    if drc_text.strip() and not violations:
        sys.exit(f"flow gate: {drc_file} holds lines that are not router violations")
    print(f"flow gate: {violations} router violations after {stage}")
    if violations and not listed("routing"):
        problems.append(f"{violations} router violations after {stage} that signoff/pending does not list")

# Read the ECO's table of figures before and after its repair
eco_file = build / "reports" / "eco.rpt"
if not eco_file.is_file():
    sys.exit(f"flow gate: {eco_file} is missing")
eco = {}
result = None
for line in eco_file.read_text().splitlines():
    parts = line.split()
    try:
        if parts[0] == "result":
            result = " ".join(parts[1:])
        elif parts in (["stage", "eco"], ["figure", "before", "after"]):
            continue
        elif len(parts) == 3:
            eco[parts[0]] = (float(parts[1]), float(parts[2]))
        elif len(parts) == 2:
            eco[parts[0]] = float(parts[1])
        else:
            raise ValueError
    except (IndexError, ValueError):
        sys.exit(f"flow gate: {eco_file} has a line it cannot read: {line}")
for key in ("setup_slow", "hold_slow", "hold_fast", "slew", "capacitance", "hold_target_ns", "cells_added",
            "router_violations"):
    if key not in eco:
        sys.exit(f"flow gate: {eco_file} has no {key}")
if result is None:
    sys.exit(f"flow gate: {eco_file} has no result")
print(f"flow gate: ECO {result}, {eco['cells_added']:.0f} cells added, hold at fast "
      f"{eco['hold_fast'][0]:+.3f} to {eco['hold_fast'][1]:+.3f} ns against a target of {eco['hold_target_ns']:.3f} ns")
if eco["router_violations"] and not listed("routing"):
    problems.append(f"{eco['router_violations']:.0f} router violations left by the ECO")
for key in ("slew", "capacitance"):
    if eco[key][1] and not listed("electrical"):
        problems.append(f"{eco[key][1]:.0f} {key} violations after the ECO")

# Read the ECO's timing in each mode at each corner
for mode in ("func", "shift"):
    mode_file = build / "reports" / f"eco_{mode}.rpt"
    if not mode_file.is_file():
        sys.exit(f"flow gate: {mode_file} is missing")
    corners = {}
    for line in mode_file.read_text().splitlines():
        match = re.fullmatch(r"(\w+) setup_ns (-?[\d.]+) hold_ns (-?[\d.]+)", line.strip())
        if match:
            corners[match[1]] = (float(match[2]), float(match[3]))
        elif line.strip() != f"mode {mode}":
            sys.exit(f"flow gate: {mode_file} has a line it cannot read: {line}")
    for corner in ("slow", "fast"):
        if corner not in corners:
            sys.exit(f"flow gate: {mode_file} has no {corner} corner")
        setup, hold = corners[corner]
        print(f"flow gate: {mode} mode at {corner}, setup {setup:+.3f} ns, hold {hold:+.3f} ns")
        if (setup < 0 or hold < 0) and not listed("slack"):
            problems.append(f"negative slack in {mode} mode at {corner} that signoff/pending does not list")

for problem in problems:
    print(f"flow gate: FAIL: {problem}")
sys.exit(1 if problems else 0)
