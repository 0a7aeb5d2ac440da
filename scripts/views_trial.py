#!/usr/bin/env python3
# Trial of the hand-off views on a small top

import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import time

CORNERS = ("slow", "fast")
# Model of each mode, by the suffix of its view after the corner's name
MODES = {"func": "", "shift": "_shift"}
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_trial.tcl")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, good, text):
        if good:
            self.passed += 1
        else:
            self.failed += 1
            print(f"views trial: FAIL  {text}", flush=True)
        return good


def find_view(files, top, suffix):
    """The one file among the views that is named for the suffix, or None."""
    named = [path for path in files if os.path.basename(path) == top + suffix]
    return named[0] if len(named) == 1 else None


def start_session(command, environment, log, timeout):
    """Run one session to its end and give its exit code, or None on a time-out, and its time in seconds."""
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command + [SCRIPT], env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, time.monotonic() - start
    return result.returncode, time.monotonic() - start


def check_run(report, outcome, log, timeout):
    name = os.path.basename(log)[:-4]
    code, seconds = outcome
    if not report.check(code is not None, f"{name} session timed out after {timeout} s, log in {log}"):
        return False
    if not report.check(code == 0, f"{name} session ended with exit code {code}, log in {log}"):
        with open(log) as handle:
            for line in handle.readlines()[-5:]:
                print(f"views trial:   {line.rstrip()}")
        return False
    print(f"views trial: {name} session took {seconds:.1f} s", flush=True)
    return True


def run_session(report, command, environment, log, timeout):
    return check_run(report, start_session(command, environment, log, timeout), log, timeout)


def read_table(report, path):
    """Paths, untimed checks, nets without parasitics and the nominal conditions of one session."""
    table = {"paths": {}, "untimed": [], "unannotated": [], "nominal": None}
    if not report.check(os.path.isfile(path), f"no table {path}"):
        return None
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "path" and len(words) == 7:
                table["paths"][(words[1], words[2])] = (float(words[3]), float(words[4]), float(words[5]), words[6])
            elif words[0] == "untimed" and len(words) == 3:
                table["untimed"].append((words[1], words[2]))
            elif words[0] == "unannotated" and len(words) == 3:
                table["unannotated"].append((words[1], words[2]))
            elif words[0] == "nominal" and len(words) == 5:
                table["nominal"] = tuple(float(word) for word in words[1:])
            elif words == ["complete"]:
                complete = True
            else:
                report.check(False, f"{path}:{number}: cannot read '{line.strip()}'")
                return None
    if not report.check(complete, f"{path} ends before its last line"):
        return None
    return table


def check_session(report, table, view, corner):
    for port, check in table["untimed"]:
        report.check(False, f"{corner} {view} {port} {check} untimed")
    for port, driver in table["unannotated"]:
        report.check(False, f"{corner} {view} net of {port} has no parasitics at {driver}")
    if view == "model":
        if report.check(table["nominal"] is not None, f"{corner} model table has no nominal conditions"):
            model_voltage, model_temperature, voltage, temperature = table["nominal"]
            report.check(abs(model_voltage - voltage) < 1e-6 and abs(model_temperature - temperature) < 1e-6,
                         f"{corner} model is for {model_voltage:g} V {model_temperature:g} C, "
                         f"the corner's cells for {voltage:g} V {temperature:g} C")


def main():
    parser = argparse.ArgumentParser(description="Time a small top with the block's model and with its netlist.")
    parser.add_argument("views", nargs="+", help="view files, as make lists them")
    parser.add_argument("--top", required=True, help="block name")
    parser.add_argument("--out", required=True, help="folder for the trial's top and results")
    parser.add_argument("--bound", type=float, required=True, help="largest model error in ns")
    parser.add_argument("--command", required=True, help="command that runs the router's Tcl script")
    parser.add_argument("--timer", required=True, help="command that runs the timing sessions' Tcl script")
    parser.add_argument("--timeout", type=int, default=900, help="time limit of one session in seconds")
    parser.add_argument("--jobs", type=int, default=4, help="timing sessions run side by side")
    arguments = parser.parse_args()
    report = Report()
    start = time.monotonic()
    os.makedirs(arguments.out, exist_ok=True)

    # Check that every view is there, and find those that the trial reads
    for path in arguments.views:
        report.check(os.path.isfile(path) and os.path.getsize(path) > 0, f"view {path} is missing or empty")
    views = {suffix: find_view(arguments.views, arguments.top, suffix) for suffix in (".lef", ".v", ".spef")}
    for suffix, path in views.items():
        report.check(path is not None, f"no view {arguments.top}{suffix} among the views")
    for mode, prefix in MODES.items():
        for corner in CORNERS:
            suffix = f"{prefix}_{corner}.lib"
            views[suffix] = find_view(arguments.views, arguments.top, suffix)
            report.check(views[suffix] is not None, f"no {mode} model of the {corner} corner among the views")
    print(f"views trial: {report.passed} view checks passed, {report.failed} failed", flush=True)
    if report.failed:
        print(f"views trial: {report.passed} passed, {report.failed} failed")
        return 1

    command = shlex.split(arguments.command)
    timer = shlex.split(arguments.timer)
    base = dict(os.environ, TRIAL_DIR=arguments.out, TRIAL_LEF=views[".lef"])

    # Place and route the top on the abstract
    print(f"views trial: top layout in {arguments.out}", flush=True)
    if not run_session(report, command, dict(base, TRIAL_STEP="layout"), os.path.join(arguments.out, "layout.log"),
                       arguments.timeout):
        print(f"views trial: {report.passed} passed, {report.failed} failed")
        return 1

    # Time the top with the model and with the netlist, one session a mode and corner, several side by side
    sessions = []
    for mode, prefix in MODES.items():
        for corner in CORNERS:
            for view, extra in (("model", {"TRIAL_LIB": views[f"{prefix}_{corner}.lib"]}),
                                ("netlist", {"TRIAL_NETLIST": views[".v"], "TRIAL_SPEF": views[".spef"]})):
                table_path = os.path.join(arguments.out, f"paths_{mode}_{view}_{corner}.txt")
                if os.path.exists(table_path):
                    os.remove(table_path)
                environment = dict(base, TRIAL_STEP=view, TRIAL_MODE=mode, TRIAL_CORNER=corner, **extra)
                log = os.path.join(arguments.out, f"{mode}_{view}_{corner}.log")
                sessions.append((mode, view, corner, environment, log, table_path))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(lambda session: start_session(timer, session[3], session[4], arguments.timeout),
                                 sessions))
    tables = {}
    for (mode, view, corner, environment, log, table_path), outcome in zip(sessions, outcomes):
        if check_run(report, outcome, log, arguments.timeout):
            table = read_table(report, table_path)
            if table is not None:
                check_session(report, table, view, f"{mode} {corner}")
                tables[(mode, view, corner)] = table

    # Compare the slack of each port's checks between the model and the netlist
    print(f"views trial: {'mode':5} {'corner':6} {'port':15} {'check':5} {'model':>8} {'netlist':>8} "
          f"{'difference':>10}")
    largest = None
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode} {corner}"
            if not report.check((mode, "model", corner) in tables and (mode, "netlist", corner) in tables,
                                f"no comparison in {name}"):
                continue
            model = tables[(mode, "model", corner)]["paths"]
            netlist = tables[(mode, "netlist", corner)]["paths"]
            untimed = set(tables[(mode, "model", corner)]["untimed"]) | set(tables[(mode, "netlist", corner)]["untimed"])
            for key in dict.fromkeys(list(netlist) + list(model) + sorted(untimed)):
                port, check = key
                if key not in model or key not in netlist:
                    report.check(key in untimed, f"{name} {port} {check} is in one session's table only")
                    continue
                difference = model[key][0] - netlist[key][0]
                print(f"views trial: {mode:5} {corner:6} {port:15} {check:5} {model[key][0]:8.3f} "
                      f"{netlist[key][0]:8.3f} {difference:10.3f}")
                if largest is None or abs(difference) > abs(largest[0]):
                    largest = (difference, name, port, check)
                report.check(abs(difference) <= arguments.bound,
                             f"{name} {port} {check}: model {model[key][0]:.3f} ns, netlist {netlist[key][0]:.3f} ns, "
                             f"difference {difference:.3f} ns over the bound of {arguments.bound:.3f} ns")
    if report.check(largest is not None, "no path was compared"):
        difference, name, port, check = largest
        print(f"views trial: largest difference {difference:.3f} ns, {name} {port} {check}, "
              f"bound {arguments.bound:.3f} ns")

    print(f"views trial: took {time.monotonic() - start:.0f} s")
    print(f"views trial: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"views trial: FAIL  cannot run: {error}")
        sys.exit(1)
