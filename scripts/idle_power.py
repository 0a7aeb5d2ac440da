#!/usr/bin/env python3
# Idle-power ratio
import json
import re
import sys

LIMIT = 0.15
SAME_INPUTS = ("build/chios_ofdr/final.def", "constraints/func.sdc", "tb/tb_chios_ofdr.sv")


def fail(message):
    print(f"idle power: FAIL: {message}")
    sys.exit(1)


def read_power(path, run):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")

    # find the power check and its total
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        fail(f"{path} has no power check")
    if power.get("status") != "pass":
        fail(f"{path}: the power check did not pass ({power.get('status')})")
    totals = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    if len(totals) != 1:
        fail(f"{path}: the power check has no single total item")
    # the run is named by its name (test=idle) or by its plusargs (+test=idle +cases=DIR)
    match = re.search(r"on the run \+?test=([A-Za-z_]+)((?: \+\S+)*),\s*(.*)$", totals[0])
    if not match or match.group(1) != run:
        fail(f"{path}: the total is not from the run test={run}: {totals[0]}")
    setting = match.group(3).strip()

    # standard-cell power is the total without macros and pads
    figures = report.get("figures", {})
    values = {}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw"):
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure {name}")
        values[name] = float(value)
    cells = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    if cells <= 0.0:
        fail(f"{path}: standard-cell power is {cells:.3f} mW")
    print(f"idle power: {run}: {values['power_mw']:.3f} mW in all, {values['macro_power_mw']:.3f} mW in macros, "
          f"{cells:.3f} mW in standard cells ({setting})")
    return cells, setting, report.get("inputs", {})


def main():
    if len(sys.argv) < 3:
        fail("usage: idle_power.py IDLE_REPORT SUSTAINED_REPORT [INPUT...]")
    same_inputs = sys.argv[3:] or SAME_INPUTS
    idle, idle_setting, idle_inputs = read_power(sys.argv[1], "idle")
    full, full_setting, full_inputs = read_power(sys.argv[2], "sustained")

    # both runs must measure the same layout in the same way
    if idle_setting != full_setting:
        fail(f"the runs differ in mode or corner: {idle_setting} against {full_setting}")
    for name in same_inputs:
        if name not in idle_inputs or name not in full_inputs:
            fail(f"{name} is missing from the inputs of a report")
        if idle_inputs[name] != full_inputs[name]:
            fail(f"the runs read different copies of {name}")

    ratio = idle / full
    print(f"idle power: ratio {100.0 * ratio:.2f}% (limit {100.0 * LIMIT:.0f}%)")
    if ratio > LIMIT:
        fail(f"idle standard-cell power is {100.0 * ratio:.2f}% of full load")
    print("idle power: PASS")


if __name__ == "__main__":
    main()
