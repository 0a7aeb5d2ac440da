#!/usr/bin/env python3
# Routed flow gate

import pathlib
import re
import sys

build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/chios_ofdr")
pending = pathlib.Path("signoff/pending").read_text()


def listed(check):
    return re.search(rf"^chios_ofdr:{check}\b", pending, re.M) is not None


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

# Count the router's violations
drc_file = build / "reports" / "detail_route.drc.rpt"
if not drc_file.is_file():
    sys.exit(f"flow gate: {drc_file} is missing")
drc_text = drc_file.read_text()
violations = len(re.findall(r"^violation type", drc_text, re.M))
if drc_text.strip() and not violations:
    sys.exit(f"flow gate: {drc_file} holds lines that are not router violations")
print(f"flow gate: {violations} router violations")
if violations and not listed("routing"):
    problems.append(f"{violations} router violations that signoff/pending does not list")

for problem in problems:
    print(f"flow gate: FAIL: {problem}")
sys.exit(1 if problems else 0)
