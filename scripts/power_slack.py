#!/usr/bin/env python3
# Power and slack by unit

import argparse
import collections
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

LEVELS = {
    "block": ("Release 1.0 block", "chios_ofdr", "chios_ofdr"),
    "eco": ("Release 1.1 frame skip ECO", "chios_ofdr_eco", "chios_ofdr"),
    "single": ("Release 1.2 single-engine derivative", "chios_ofdr_single", "chios_ofdr_single"),
    "r13": ("Release 1.3 power recovery", "chios_ofdr_1_3", "chios_ofdr"),
    "r14": ("Release 1.4 spare cells and port buffers", "chios_ofdr_1_4", "chios_ofdr"),
}
# Levels whose lines of FFT stages 4 to 7 and of the beat delay are kept in place behind a clock gate per word
LINES_IN_PLACE = ("r13", "r14")
CORNER = "slow_1p08V_125C"
POWER_CORNER = "typ_1p20V_25C"
# Largest difference in ns between this session's slack of an endpoint and the sign-off's
SLACK_TOLERANCE = 0.001
CLOCK_TREE = "Clock tree (no unit)"
TOP_LEVEL = "Top level: port and repair buffers (no unit)"
PHYSICAL = "Fill, decap and antenna cells"
SPARES = "Spare cells (no unit)"
SPARE_CLASS = "Spare cells ``spare_*``"
PORT_CLASS = "Port buffers ``port_*``"
SPARE_PREFIX = "spare_"
PORT_PREFIX = "port_"
# Full-load power goal in mW of Release 1.3, which Release 1.4 keeps
POWER_GOAL = 240.0
CLOCK_NAMES = ("clkbuf_", "sram_clock_tap", "aclk_delay")
ENGINE_B_REGISTERS = re.compile(r"^u_window\.fold_(data|index|real|frame_pair|valid)_b\b")
ENGINE_A_REGISTERS = re.compile(r"^u_window\.fold_(data|index|real|frame_pair|valid)_a\b")
FOLD_REGISTER = re.compile(r"^u_window\.(lo|hi)_(real|imag)_shifted\[\d+\]")
SELECT_REGISTER = re.compile(r"^u_window\.fold_data_a\[\d+\]")
ENGINES = ("u_fft_a", "g_engine_b.u_fft_b")
SUBDIVIDED = ENGINES + ("u_window", "u_beat_delay")
OTHER_UNITS = "Other units and the top level"
FOLD_DATA_REGISTER = re.compile(r"^u_window\.fold_data_[ab]\[\d+\]")

# Sub-units of an FFT engine, matched in this order against the name inside the engine
def engine_parts(in_place):
    parts = []
    for stage in (1, 2, 3):
        parts += [(f"stage{stage}", rf"u_stage{stage}\."), (f"fb{stage} macro", rf"u_fb{stage}\.u_macro$"),
                  (f"fb{stage}", rf"u_fb{stage}\."), (f"twiddle{stage}", rf"u_twiddle{stage}\.")]
    for index in range(6):
        twiddle = {0: "multiply\\.u_twiddle", 1: "multiply\\.u_twiddle", 2: "multiply\\.u_twiddle",
                   3: "diagonal\\.u_twiddle", 4: "rotate"}.get(index)
        if twiddle:
            parts.append((f"twiddle{index + 4}", rf"u_flop_stages\.stage\[{index}\]\.{twiddle}\."))
        if in_place and index < 4:
            parts.append((f"line{index + 4}", rf"u_flop_stages\.stage\[{index}\]\.in_place\.u_line\."))
        parts.append((f"flop{index + 4}", rf"u_flop_stages\.stage\[{index}\]\."))
    parts += [("result control", r"u_result_control\."), ("result macro", r"u_result\.u_macro$"),
              ("result", r"u_result\.")]
    return [(part, re.compile(pattern)) for part, pattern in parts]


ENGINE_PARTS = engine_parts(False)
ENGINE_PARTS_IN_PLACE = engine_parts(True)
WINDOW_PARTS = [(part, re.compile(pattern)) for part, pattern in (
    ("delay macro", r"u_delay\.u_macro$"), ("delay", r"u_delay\."), ("coef_lo macro", r"u_coef_lo\.u_macro$"),
    ("coef_hi macro", r"u_coef_hi\.u_macro$"), ("coef", r"u_coef_(lo|hi)\."))]
BEAT_PARTS = [(part, re.compile(pattern)) for part, pattern in (
    ("positions", r"delay_[xy]\[([0-9]|1[0-9]|20)\]\["), ("taps", r"delay_[xy]\[2[1-4]\]\["))]
BEAT_PARTS_IN_PLACE = [(part, re.compile(pattern)) for part, pattern in (
    ("position 0", r"position_0_[xy]\["), ("line", r"u_line\."), ("taps 22 to 24", r"tap_[xy]\[2[2-4]\]\["))]
LINE_REGISTERS = (("words", ".word.data["), ("head", ".u_line.head["), ("shift count", ".u_line.count["))
FLOP_TWIDDLE = {4: "multiply.u_twiddle", 5: "multiply.u_twiddle", 6: "multiply.u_twiddle",
                7: "diagonal.u_twiddle"}


# Row of a cell of a line kept in place; a register of another name gets a row that no table has
def line_row(where, kind, name):
    if kind == "clock_gate":
        return f"{where} word clock gates"
    if kind != "register":
        return f"{where} logic (read multiplexer, group gating, write decode)"
    return next((f"{where} {label}" for label, marker in LINE_REGISTERS if marker in name), f"{where} other registers")


# Row of a cell in its unit's sub-unit table
def part_row(unit, part, kind, name):
    clocked = kind in ("register", "clock_gate")
    if unit in ENGINES:
        if part.startswith("line"):
            stage = int(part[4:])
            return line_row(f"Stage {stage} ``u_flop_stages.stage[{stage - 4}]`` line", kind, name)
        if part.startswith("flop"):
            stage = int(part[4:])
            where = f"Stage {stage} ``u_flop_stages.stage[{stage - 4}]``"
            if not clocked:
                return f"{where} combinational logic"
            return f"{where} feedback line registers" if ".line[" in name else f"{where} other registers"
        if part.startswith("twiddle"):
            stage = int(part[7:])
            if stage <= 3:
                return f"Stage {stage} twiddle ``u_twiddle{stage}``"
            if stage == 8:
                return "Stage 8 rotation by -j ``u_flop_stages.stage[4].rotate``"
            return f"Stage {stage} twiddle ``u_flop_stages.stage[{stage - 4}].{FLOP_TWIDDLE[stage]}``"
        if part.startswith("stage"):
            return f"Stage {part[5]} logic ``u_{part}``"
        if part.startswith("fb"):
            if part.endswith("macro"):
                return f"Stage {part[2]} feedback memory ``u_fb{part[2]}.u_macro``"
            return f"Stage {part[2]} feedback memory wrapper ``u_{part}``"
        return {"result control": "Result control ``u_result_control``",
                "result macro": "Result buffer ``u_result.u_macro``",
                "result": "Result buffer wrapper ``u_result``", "rest": "Rest of the engine"}[part]
    if unit == "u_window":
        if part == "other":
            return "Other registers" if clocked else "Other logic"
        return {"delay macro": "Delay memory ``u_delay.u_macro``", "delay": "Delay memory wrapper ``u_delay``",
                "coef_lo macro": "Coefficient memory ``u_coef_lo.u_macro``",
                "coef_hi macro": "Coefficient memory ``u_coef_hi.u_macro``",
                "coef": "Coefficient memory wrappers ``u_coef_lo``, ``u_coef_hi``",
                "fold": "Fold datapath: multiply-add, rounding, ``*_shifted`` registers",
                "select": "Saturation and engine select (inputs of ``fold_data_*``)"}[part]
    if part == "line":
        return line_row("Line ``u_line``", kind, name)
    if part == "other" or not clocked:
        return "Other cells"
    return {"positions": "Registers of positions 0 to 20 of ``delay_x``, ``delay_y``",
            "taps": "Registers of positions 21 to 24 (the taps)",
            "position 0": "Position 0 registers ``position_0_x``, ``position_0_y``",
            "taps 22 to 24": "Registers of positions 22 to 24 ``tap_x``, ``tap_y``"}[part]


# Rows of a line kept in place, in the order they are printed
def line_rows(unit, part):
    return [part_row(unit, part, "register", marker) for _, marker in LINE_REGISTERS] + \
        [part_row(unit, part, "clock_gate", ""), part_row(unit, part, "logic", "")]


# Rows of each sub-unit table, in the order they are printed
def part_rows(unit, in_place):
    if unit in ENGINES:
        rows = []
        for stage in (1, 2, 3):
            rows += [part_row(unit, part, "logic", "")
                     for part in (f"stage{stage}", f"fb{stage} macro", f"fb{stage}", f"twiddle{stage}")]
        for stage in range(4, 10):
            if in_place and stage < 8:
                rows += line_rows(unit, f"line{stage}")
            else:
                rows.append(part_row(unit, f"flop{stage}", "register", ".line["))
            rows += [part_row(unit, f"flop{stage}", "register", ""), part_row(unit, f"flop{stage}", "logic", "")]
            if stage < 9:
                rows.append(part_row(unit, f"twiddle{stage}", "logic", ""))
        return rows + [part_row(unit, part, "logic", "")
                       for part in ("result control", "result macro", "result", "rest")]
    if unit == "u_window":
        return [part_row(unit, part, "logic", "") for part in
                ("delay macro", "delay", "coef_lo macro", "coef_hi macro", "coef", "fold", "select")] + \
            ["Other registers", "Other logic"]
    if in_place:
        return [part_row(unit, "position 0", "register", "")] + line_rows(unit, "line") + \
            [part_row(unit, "taps 22 to 24", "register", ""), "Other cells"]
    return [part_row(unit, "positions", "register", ""), part_row(unit, "taps", "register", ""), "Other cells"]


FOLD_RTL = [
    "fold_data_a <= a_in_high ? hi_folded : lo_folded;",
    "fold_data_b <= a_in_high ? lo_folded : hi_folded;",
    "wire       coef_lo_enable = entry_valid |",
    "wire       coef_hi_enable = entry_valid |",
]


class Failure(Exception):
    pass


def say(text):
    print(f"power_slack: {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Paths in the run's own scripts, moved to where the run folder is now
def script_list(folder, script, variable):
    text = open(need(os.path.join(folder, script))).read()
    here = re.search(r'^set ::so::here "([^"]*)"$', text, re.M)
    found = re.search(r"^set ::so::%s \[list (.*)\]$" % re.escape(variable), text, re.M)
    if not here or not found:
        raise Failure(f"{folder}/{script}: no ::so::here or ::so::{variable}")
    recorded = here.group(1)
    for _ in range(script.count("/")):
        recorded = os.path.dirname(recorded)
    paths = []
    for path in re.findall(r'"([^"]*)"', found.group(1)):
        if path.startswith(recorded + "/"):
            path = os.path.join(folder, path[len(recorded) + 1:])
        paths.append(need(path))
    return paths


# Liberty: area, pin directions and the kind of each cell
def read_liberty(paths):
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
        stack = []
        for match in token.finditer(text):
            group, argument, close, attribute, value = match.groups()
            if group:
                name = argument.strip().strip('"')
                stack.append((group, name))
                if group == "cell" and len(stack) == 2:
                    cells[name] = {"area": 0.0, "pins": {}, "clocks": set(), "kind": "logic"}
                elif len(stack) >= 3 and stack[1][0] == "cell":
                    cell = cells[stack[1][1]]
                    if len(stack) == 3 and group in ("ff", "latch") and cell["kind"] == "logic":
                        cell["kind"] = "register"
                    elif len(stack) == 3 and group == "memory":
                        cell["kind"] = "macro"
                continue
            if close:
                if not stack:
                    raise Failure(f"{path}: unbalanced braces")
                stack.pop()
                continue
            if len(stack) < 2 or stack[1][0] != "cell":
                continue
            cell = cells[stack[1][1]]
            value = value.strip().strip('"')
            if len(stack) == 2 and attribute == "area":
                cell["area"] = float(value)
            elif len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell["kind"] = "clock_gate"
            elif len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                pin = stack[2][1].split("[")[0]
                if attribute == "direction":
                    cell["pins"][pin] = value
                elif attribute == "clock" and value == "true":
                    cell["clocks"].add(pin)
    return cells


# Flat routed netlist: each instance's cell and pin nets
def read_netlist(path, library):
    text = open(need(path)).read()
    tokens = re.findall(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[\w$]+(?:\[\d+\])?|[^\s\w]", text)
    instances = {}
    inputs, outputs = set(), set()
    at = tokens.index("module")
    at = tokens.index(";", at) + 1

    def bits(start):
        names, width, index = [], None, start + 1
        if tokens[index] == "[":
            width = (int(tokens[index + 1]), int(tokens[index + 3]))
            index += 5
        while tokens[index] != ";":
            if tokens[index] != ",":
                name = tokens[index].lstrip("\\")
                if width:
                    low, high = min(width), max(width)
                    names += [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    names.append(name)
            index += 1
        return names, index + 1

    while True:
        word = tokens[at]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            names, at = bits(at)
            if word == "input":
                inputs.update(names)
            elif word == "output":
                outputs.update(names)
            continue
        if word == "assign":
            raise Failure(f"{path}: assign statements are not read")
        cell, name = word, tokens[at + 1].lstrip("\\")
        if cell not in library:
            raise Failure(f"{path}: cell {cell} of {name} is in no Liberty file of the run")
        if tokens[at + 2] != "(":
            raise Failure(f"{path}: cannot read instance {name}")
        at += 3
        pins = {}
        while tokens[at] != ")":
            if tokens[at] == ",":
                at += 1
                continue
            if tokens[at] != "." or tokens[at + 2] != "(":
                raise Failure(f"{path}: cannot read the pins of {name}")
            pin, at = tokens[at + 1], at + 3
            if tokens[at] == "{":
                nets = []
                at += 1
                while tokens[at] != "}":
                    if tokens[at] != ",":
                        nets.append(tokens[at].lstrip("\\"))
                    at += 1
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                at += 1
            elif tokens[at] != ")":
                pins[pin] = tokens[at].lstrip("\\")
                at += 1
            if tokens[at] != ")":
                raise Failure(f"{path}: cannot read pin {pin} of {name}")
            at += 1
        if tokens[at + 1] != ";":
            raise Failure(f"{path}: no ';' after instance {name}")
        at += 2
        instances[name] = (cell, pins)
    return instances, inputs, outputs


class Level:
    def __init__(self, key, folder):
        self.key = key
        self.folder = folder.rstrip("/")
        self.title, self.run_name, self.top = LEVELS[key]
        self.in_place = key in LINES_IN_PLACE
        self.part_tables = {}
        self.units_of = {}
        self.parts_of = {}

    def path(self, *parts):
        return os.path.join(self.folder, *parts)

    @staticmethod
    def spare(name):
        return "." not in name and name.startswith(SPARE_PREFIX)

    @staticmethod
    def port_buffer(name):
        return "." not in name and name.startswith(PORT_PREFIX)

    # Sub-unit patterns of a subdivided unit at this level
    def patterns(self, unit):
        if unit in ENGINES:
            return ENGINE_PARTS_IN_PLACE if self.in_place else ENGINE_PARTS
        if unit == "u_window":
            return WINDOW_PARTS
        return BEAT_PARTS_IN_PLACE if self.in_place else BEAT_PARTS

    # A unit is the top-level instance a flat name starts with, or the instance inside a top-level generate block.
    # The ECO's load isolation buffers are named after their driver or scope, so a name that starts with a leaf
    # cell's name, or stops at a generate block, has no unit.
    def unit(self, name):
        if name not in self.units_of:
            parts = name.split(".")
            if len(parts) == 1 or parts[0] in self.power or parts[0].startswith("g_") and len(parts) == 2:
                self.units_of[name] = None
            elif parts[0].startswith("g_"):
                self.units_of[name] = f"{parts[0]}.{parts[1]}"
            else:
                self.units_of[name] = parts[0]
        return self.units_of[name]

    # Check and read every input of the level
    def load(self):
        say(f"{self.key}: reading {self.folder}")
        if not os.path.isdir(self.folder):
            raise Failure(f"missing run folder {self.folder}")
        self.report = json.load(open(need(self.path("report.json"))))
        if self.report.get("name") != self.run_name or self.report.get("top") != self.top:
            raise Failure(f"{self.folder}: the run is {self.report.get('name')} of top {self.report.get('top')}, "
                          f"expected {self.run_name} of top {self.top}")
        figures = self.report["figures"]
        for key in ("power_mw", f"setup_slack_func_{CORNER}_ns"):
            if key not in figures:
                raise Failure(f"{self.folder}/report.json has no figure {key}")
        power = self.report["checks"].get("power", {})
        total = [item["text"] for item in power.get("items", []) if item["name"] == "total"]
        if power.get("status") != "pass" or not total or "test=sustained" not in total[0] \
                or f"corner {POWER_CORNER}" not in total[0] or "mode func" not in total[0]:
            raise Failure(f"{self.folder}: the power check did not pass on the sustained run at {POWER_CORNER}")
        # An ECO's run also names the frozen start's DEF; keep the one that the run exported as its layout
        defs = [(name, digest) for name, digest in self.report.get("inputs", {}).items() if name.endswith("final.def")]
        if len(defs) > 1:
            exported = hashlib.sha256(open(need(self.path("layout", "final.def")), "rb").read()).hexdigest()
            defs = [(name, digest) for name, digest in defs if digest == exported]
        if len(defs) != 1:
            raise Failure(f"{self.folder}/report.json names {len(defs)} final DEF inputs that fit the run, expected one")
        self.def_name, self.def_sha = defs[0]
        log = open(need(self.path("power", "power.log"))).read()
        if "SCRIPT FINISHED" not in log or not re.search(r"^PINS \d+$", log, re.M):
            raise Failure(f"{self.folder}/power/power.log does not show a finished power session")
        for part in ("setup.rpt", "effective.sdc"):
            need(self.path("timing", "func", CORNER, part))
        need(self.path("layout", "final.odb"))
        self.def_file = need(self.path("layout", "final.def"))
        self.spef = need(self.path("parasitics", f"{CORNER}.spef"))
        self.lefs = script_list(self.folder, "layout/export.tcl", "lefs")
        self.slow_libs = script_list(self.folder, f"timing/func/{CORNER}/sta.tcl", "libs")
        self.library = read_liberty(script_list(self.folder, "power/power.tcl", "libs"))
        self.read_power()
        self.read_timing()
        say(f"{self.key}: reading the routed netlist {self.path('layout', 'final.v')}")
        self.instances, self.inputs, self.outputs = read_netlist(self.path("layout", "final.v"), self.library)
        self.match_power()
        self.connect()

    def read_power(self):
        path = need(self.path("power", "instances.tsv"))
        self.power = {}
        with open(path) as handle:
            header = handle.readline()
            if header.rstrip("\n").split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                                   "total_w"]:
                raise Failure(f"{path}: unexpected header")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if not line.endswith("\n") or len(fields) != 6:
                    raise Failure(f"{path}:{number}: {len(fields)} fields, expected 6 on a whole line")
                try:
                    values = [float(field) for field in fields[2:]]
                except ValueError:
                    raise Failure(f"{path}:{number}: a power figure is not a number")
                if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-18:
                    raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to the total")
                if fields[0] in self.power:
                    raise Failure(f"{path}:{number}: {fields[0]} listed twice")
                if fields[1] not in self.library:
                    raise Failure(f"{path}:{number}: cell {fields[1]} is in no Liberty file of the run")
                self.power[fields[0]] = (fields[1], values[0] * 1e3, values[1] * 1e3, values[2] * 1e3)
        self.total = sum(sum(values[1:]) for values in self.power.values())
        reported = self.report["figures"]["power_mw"]
        if abs(self.total - reported) > 1e-6 * reported:
            raise Failure(f"{path} adds up to {self.total:.4f} mW, and the run's report gives {reported:.4f} mW")

    def read_timing(self):
        path = need(self.path("timing", "func", CORNER, "sta.tsv"))
        self.ends = {}
        self.clock_ports = set()
        worst = None
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack":
                    if len(fields) != 7 or fields[1] not in ("max", "min"):
                        raise Failure(f"{path}:{number}: cannot read the slack line")
                    try:
                        slack = float(fields[4])
                    except ValueError:
                        raise Failure(f"{path}:{number}: slack {fields[4]} is not a number")
                    if fields[1] == "max":
                        self.ends[fields[5]] = (fields[2], slack, fields[6])
                elif fields[0] == "worst" and len(fields) == 3 and fields[1] == "max":
                    worst = float(fields[2])
                elif fields[0] == "clock":
                    if len(fields) < 5:
                        raise Failure(f"{path}:{number}: cannot read the clock line")
                    self.clock_ports.update(fields[4:])
                elif fields[0] == "end":
                    ended = True
        if not ended or worst is None or not self.ends or not self.clock_ports:
            raise Failure(f"{path} is cut short: no end, worst or clock line, or no slack lines")
        self.worst_setup = min(slack for role, slack, _ in self.ends.values() if role == "setup")
        reported = self.report["figures"][f"setup_slack_func_{CORNER}_ns"]
        if abs(worst - reported) > SLACK_TOLERANCE:
            raise Failure(f"{path}: worst slack {worst} ns, and the run's report gives {reported} ns")

    # Every netlist instance must have its power, and only physical cells may be missing from the netlist
    def match_power(self):
        missing = [name for name in self.instances if name not in self.power]
        if missing:
            raise Failure(f"{len(missing)} instances of the netlist are missing from "
                          f"{self.folder}/power/instances.tsv, such as {missing[0]}")
        self.physical = set()
        for name, (cell, internal, switching, leakage) in self.power.items():
            if name in self.instances:
                if self.instances[name][0] != cell:
                    raise Failure(f"{name} is {cell} in instances.tsv and {self.instances[name][0]} in the netlist")
                continue
            if any(direction == "output" for direction in self.library[cell]["pins"].values()):
                raise Failure(f"{name} ({cell}) is in instances.tsv but not in the netlist")
            if internal or switching:
                raise Failure(f"{name} ({cell}) is a physical cell with dynamic power")
            self.physical.add(name)

    def kind(self, name):
        return self.library[self.instances[name][0]]["kind"]

    def direction(self, name, pin):
        pins = self.library[self.instances[name][0]]["pins"]
        base = pin.split("[")[0]
        if base not in pins:
            raise Failure(f"pin {pin} of {name} ({self.instances[name][0]}) is not in its Liberty cell")
        return pins[base]

    def connect(self):
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        self.fanout = collections.defaultdict(list)
        self.fanin = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.direction(name, pin)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                    self.fanout[name].append(net)
                elif direction == "input":
                    self.sinks[net].append((name, pin))
                    self.fanin[name].append((pin, net))
        missing = self.clock_ports - self.inputs
        if missing:
            raise Failure(f"clock sources {sorted(missing)} are not input ports of the netlist")
        self.trace_clocks()
        self.check_spares()
        self.find_folds()
        self.attribute_parts()
        self.attribute()

    # Clock network: cells on a path from a clock port to a clock pin of a register, macro or clock gate
    def trace_clocks(self):
        forward = set()
        nets = list(self.clock_ports)
        seen = set(nets)
        while nets:
            net = nets.pop()
            for name, pin in self.sinks.get(net, ()):
                kind = self.kind(name)
                if kind in ("register", "macro"):
                    continue
                if kind == "clock_gate" and pin not in self.library[self.instances[name][0]]["clocks"]:
                    continue
                forward.add(name)
                for out in self.fanout[name]:
                    if out not in seen:
                        seen.add(out)
                        nets.append(out)
        backward = set()
        nets = []
        for name in self.instances:
            clocks = self.library[self.instances[name][0]]["clocks"]
            nets += [net for pin, net in self.fanin[name] if pin.split("[")[0] in clocks]
        seen = set(nets)
        while nets:
            driver = self.drivers.get(nets.pop())
            if not driver or driver[0] in backward:
                continue
            name = driver[0]
            kind = self.kind(name)
            if kind in ("register", "macro"):
                continue
            backward.add(name)
            clocks = self.library[self.instances[name][0]]["clocks"]
            for pin, net in self.fanin[name]:
                if (kind != "clock_gate" or pin in clocks) and net not in seen:
                    seen.add(net)
                    nets.append(net)
        self.clock_cells = forward & backward

    # A spare counts as one only while it loads nothing but spares and takes its inputs from the island's tie
    # cells, the flip-flops' clock pins aside. A spare that a metal-only change joined to the design stops the run.
    def check_spares(self):
        self.spares = {name for name in self.instances if self.spare(name)}
        for name in sorted(self.spares):
            for net in self.fanout[name]:
                joined = f"the output port {net}" if net in self.outputs else \
                    next((sink for sink, _ in self.sinks.get(net, ()) if sink not in self.spares), None)
                if joined:
                    raise Failure(f"{self.key}: the spare cell {name} drives {joined} on net {net}, so it is no "
                                  "longer an unused spare")
            clocks = self.library[self.instances[name][0]]["clocks"]
            for pin, net in self.fanin[name]:
                driver = self.drivers.get(net, ("the input port " + net,))[0]
                if pin.split("[")[0] in clocks and driver in self.clock_cells or driver in self.spares:
                    continue
                raise Failure(f"{self.key}: pin {pin} of the spare cell {name} is driven by {driver} on net {net}, "
                              "so it is no longer an unused spare")

    # Input cone of a pin of the seeds, back to registers, macros and the clock network
    def cone(self, seeds, pin_name):
        found = set()
        nets = [net for name in seeds for pin, net in self.fanin[name] if pin == pin_name]
        seen = set(nets)
        while nets:
            driver = self.drivers.get(nets.pop())
            if not driver or driver[0] in found:
                continue
            name = driver[0]
            if self.kind(name) in ("register", "macro", "clock_gate") or name in self.clock_cells:
                continue
            found.add(name)
            for _, net in self.fanin[name]:
                if net not in seen:
                    seen.add(net)
                    nets.append(net)
        return found

    # Window cells of the fold datapath and of the saturation and select stage
    def find_folds(self):
        registers = {name for name in self.instances if self.kind(name) == "register"}
        self.fold_registers = {name for name in registers if FOLD_REGISTER.match(name)}
        self.fold_cells = self.cone(self.fold_registers, "D") | self.fold_registers
        data = {name for name in registers if FOLD_DATA_REGISTER.match(name)}
        self.select_cells = self.cone(data, "D") - self.fold_cells

    # Sub-unit of a cell of a subdivided unit, None where its name gives none and connectivity decides
    def part(self, name):
        if name in self.parts_of:
            return self.parts_of[name]
        unit = self.unit(name)
        found = None
        if unit in SUBDIVIDED:
            inner = name[len(unit) + 1:]
            found = next((part for part, pattern in self.patterns(unit) if pattern.match(inner)), None)
            if found is None and unit in ENGINES and self.kind(name) in ("register", "clock_gate"):
                found = "rest"
            elif found is None and unit == "u_window":
                found = "fold" if name in self.fold_cells else "select" if name in self.select_cells else "other"
            elif found is None and unit == "u_beat_delay":
                found = "other"
        self.parts_of[name] = found
        return found

    # Synthesis named the gates of the flop stages' generate blocks, and the engine's own gates, after the module
    # that holds them, so these go to the engine's sub-units that their outputs reach.
    def attribute_parts(self):
        self.part_shares = {}
        for name in self.instances:
            unit = self.unit(name)
            if unit not in ENGINES or self.part(name) is not None:
                continue
            reached = collections.Counter()
            nets = list(self.fanout[name])
            seen = {name}
            while nets:
                net = nets.pop()
                for sink, _ in self.sinks.get(net, ()):
                    if sink in seen:
                        continue
                    seen.add(sink)
                    sink_unit = self.unit(sink)
                    if sink_unit == unit and self.part(sink) is not None:
                        reached[self.part(sink)] += 1
                    elif sink_unit == unit or sink_unit is None and sink not in self.clock_cells:
                        nets += self.fanout[sink]
            if not reached:
                reached["rest"] = 1
            count = sum(reached.values())
            self.part_shares[name] = {part: number / count for part, number in reached.items()}

    # Sub-unit shares of a named cell
    def parts_of_cell(self, name):
        part = self.part(name)
        return {part: 1.0} if part is not None else self.part_shares[name]

    # Cells without a unit name go to the units of the first named cells their outputs reach
    def attribute(self):
        self.shares = {}
        self.unnamed_parts = {}
        for name in self.instances:
            if self.unit(name) or name in self.clock_cells or self.kind(name) == "macro" or name in self.spares:
                continue
            reached = collections.Counter()
            nets = list(self.fanout[name])
            seen = {name}
            while nets:
                net = nets.pop()
                if net in self.outputs:
                    reached[TOP_LEVEL] += 1
                for sink, _ in self.sinks.get(net, ()):
                    if sink in seen:
                        continue
                    seen.add(sink)
                    if self.unit(sink) in SUBDIVIDED:
                        for part, share in self.parts_of_cell(sink).items():
                            reached[(self.unit(sink), part)] += share
                    elif self.unit(sink):
                        reached[self.unit(sink)] += 1
                    elif sink in self.clock_cells:
                        reached[CLOCK_TREE] += 1
                    else:
                        nets += self.fanout[sink]
            if not reached:
                reached[TOP_LEVEL] = 1
            count = sum(reached.values())
            shares = collections.Counter()
            for target, number in reached.items():
                shares[target[0] if isinstance(target, tuple) else target] += number / count
            self.shares[name] = dict(shares)
            self.unnamed_parts[name] = {target: number / count for target, number in reached.items()
                                        if isinstance(target, tuple)}

    # Power by unit, macro and the lines that belong to no unit
    def unit_table(self):
        rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])

        def add(row, values, share=1.0):
            rows[row][0] += share
            for index in range(3):
                rows[row][index + 1] += values[index] * share

        self.attributed = [0, 0.0]
        macros = set()
        for name, (cell, *values) in self.power.items():
            if name in self.physical:
                add(PHYSICAL, values)
            elif name in self.spares:
                add(SPARES, values)
            elif self.kind(name) == "macro":
                macros.add(f"``{name}`` ({cell})")
                add(f"``{name}`` ({cell})", values)
            elif self.unit(name):
                add(f"``{self.unit(name)}``", values)
            elif name in self.clock_cells:
                add(CLOCK_TREE, values)
            else:
                for target, share in self.shares[name].items():
                    add(target if target in (TOP_LEVEL, CLOCK_TREE) else f"``{target}``", values, share)
                    if target not in (TOP_LEVEL, CLOCK_TREE):
                        self.attributed[0] += share
                        self.attributed[1] += sum(values) * share
        self.unattributed = sum(1 for shares in self.shares.values() if TOP_LEVEL in shares)
        others = [row for row in (CLOCK_TREE, SPARES, TOP_LEVEL, PHYSICAL) if row in rows]
        units = sorted((row for row in rows if row not in others and row not in macros),
                       key=lambda row: -sum(rows[row][1:]))
        return [(row, *rows[row]) for row in units + sorted(macros) + others]

    # Power by class; the dynamic classes and the leakage of every cell add up to the total
    def class_table(self):
        classes = collections.OrderedDict((label, [0, 0.0, 0.0]) for label in (
            "Clock network and clock gates", "Registers", "Combinational logic", "SRAM macros"))
        leakage = [0, 0.0]
        for name, (cell, internal, switching, leak) in self.power.items():
            leakage[0] += 1
            leakage[1] += leak
            if name in self.physical:
                continue
            kind = self.kind(name)
            if name in self.clock_cells:
                label = "Clock network and clock gates"
            elif kind == "macro":
                label = "SRAM macros"
            elif kind in ("register", "clock_gate"):
                label = "Registers"
            else:
                label = "Combinational logic"
            classes[label][0] += 1
            classes[label][1] += internal
            classes[label][2] += switching
        self.stray_gates = [name for name in self.instances
                            if self.kind(name) == "clock_gate" and name not in self.clock_cells]
        return classes, leakage

    # Power by sub-unit of one unit; the rows must add up to the unit's line and its macros' lines
    def part_table(self, unit):
        rows = collections.OrderedDict((label, [0.0, 0.0, 0.0, 0.0, 0.0])
                                       for label in part_rows(unit, self.in_place))
        for name, (cell, *values) in self.power.items():
            if name in self.physical:
                continue
            if self.unit(name) == unit:
                shares = self.parts_of_cell(name)
            elif name in self.unnamed_parts:
                shares = {part: share for (target, part), share in self.unnamed_parts[name].items() if target == unit}
            else:
                continue
            kind = self.kind(name)
            for part, share in shares.items():
                label = part_row(unit, part, kind, name)
                if label not in rows:
                    raise Failure(f"{self.key}: {name} falls in row '{label}', which {unit} does not have")
                row = rows[label]
                row[0] += share
                row[1] += share if kind == "register" else 0.0
                for index in range(3):
                    row[index + 2] += values[index] * share

        # Every pattern and every row must hold cells, so that a name that no longer matches stops the run
        found = collections.Counter(self.part(name) for name in self.instances if self.unit(name) == unit)
        for part, pattern in self.patterns(unit):
            if not found[part]:
                raise Failure(f"{self.key}: the sub-unit pattern {pattern.pattern} matches no cell of {unit}")
        empty = [label for label, row in rows.items() if row[0] < 0.5]
        if empty:
            raise Failure(f"{self.key}: no cell of {unit} falls in the sub-unit row '{empty[0]}'")
        expected = sum(sum(row[1:]) for label, *row in self.unit_table()
                       if label == f"``{unit}``" or label.startswith(f"``{unit}.") and label.endswith(")"))
        total = sum(sum(row[2:]) for row in rows.values())
        if abs(total - expected) > 0.001:
            raise Failure(f"{self.key}: the sub-units of {unit} add up to {total:.4f} mW, the unit and its macros "
                          f"to {expected:.4f} mW")
        return rows, expected

    # Registers and macros whose clock pins a cell drives
    def clock_pins(self, name):
        pins = []
        for net in self.fanout[name]:
            for sink, pin in self.sinks.get(net, ()):
                if sink in self.clock_cells or self.kind(sink) not in ("register", "macro"):
                    continue
                if pin.split("[")[0] in self.library[self.instances[sink][0]]["clocks"]:
                    pins.append(sink)
        return pins

    # Gated branch of each word clock gate of a line kept in place: the clock buffers below its GCLK pin
    def word_branches(self):
        branches = {}
        for gate in self.clock_cells:
            if self.kind(gate) != "clock_gate" or self.unit(gate) not in SUBDIVIDED \
                    or not str(self.part(gate)).startswith("line"):
                continue
            cells, nets = set(), list(self.fanout[gate])
            while nets:
                for sink, _ in self.sinks.get(nets.pop(), ()):
                    if sink in self.clock_cells and self.kind(sink) != "clock_gate" and sink not in cells:
                        cells.add(sink)
                        nets += self.fanout[sink]
            branches[gate] = cells
        return branches

    # Leaf clock groups: a clock network cell that drives clock pins of registers and macros, or a word clock
    # gate's branch, whose buffers all go to the clock pins below the gate
    def clock_leaves(self):
        branches = self.word_branches()
        inside = set(branches).union(*branches.values())
        leaves = {}
        for name in self.clock_cells - inside:
            pins = self.clock_pins(name)
            if pins:
                leaves[name] = ([name], pins)
        for gate, cells in branches.items():
            pins = self.clock_pins(gate) + [pin for cell in sorted(cells) for pin in self.clock_pins(cell)]
            word = gate[:gate.rfind(".u_gate.")] + ".data["
            if not pins or any(not pin.startswith(word) for pin in pins):
                raise Failure(f"{self.key}: the branch of the word clock gate {gate} reaches "
                              f"{len(pins)} clock pins, not only those of {word}*")
            leaves[gate] = (sorted(cells), pins)
        return leaves, branches

    # Leaf clock power shared among the sub-units of the clock pins each leaf group drives
    def clock_part_table(self):
        rows = collections.defaultdict(lambda: [0, 0.0])
        leaves, branches = self.clock_leaves()
        for name, (cells, sinks) in leaves.items():
            power = sum(sum(self.power[cell][1:]) for cell in cells)
            for sink in sinks:
                unit = self.unit(sink)
                if unit in SUBDIVIDED:
                    part = self.part(sink)
                    key = (unit, part_row(unit, part, self.kind(sink), sink))
                elif sink in self.spares:
                    key = (SPARES, "")
                else:
                    key = (OTHER_UNITS, "")
                rows[key][0] += 1
                rows[key][1] += power / len(sinks)
        total = sum(sum(self.power[cell][1:]) for cells, _ in leaves.values() for cell in cells)
        if abs(sum(row[1] for row in rows.values()) - total) > 0.001:
            raise Failure(f"{self.key}: the leaf clock power does not add up over the sub-units")
        named = [cell for cells, _ in leaves.values() for cell in cells if self.unit(cell)]
        return rows, leaves, branches, total, named

    def run_sta(self, command, work):
        folder = os.path.join(work, self.key)
        os.makedirs(folder, exist_ok=True)
        self.units = sorted({self.unit(end.split("/")[0]) for end, (role, _, _) in self.ends.items()
                             if role == "setup" and self.unit(end.split("/")[0])})
        result = os.path.join(folder, "slack.tsv")
        if os.path.exists(result):
            os.remove(result)
        environment = dict(os.environ, POWER_SLACK_LIBS=" ".join(self.slow_libs),
                           POWER_SLACK_LEFS=" ".join(self.lefs), POWER_SLACK_DEF=self.def_file,
                           POWER_SLACK_SDC=self.path("timing", "func", CORNER, "effective.sdc"),
                           POWER_SLACK_SPEF=self.spef, POWER_SLACK_UNITS=" ".join(self.units),
                           POWER_SLACK_OUT=result)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_slack.tcl")
        log = os.path.join(folder, "sta.log")
        say(f"{self.key}: timing session at {CORNER}, log in {log}")
        start = time.time()
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(command) + [script], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT).returncode
        self.sta_seconds = time.time() - start
        lines = open(result).read().splitlines() if os.path.exists(result) else []
        if status != 0 or not lines or lines[-1] != "done":
            raise Failure(f"{self.key}: the timing session failed (exit {status}); see {log}")
        mine, self.internal = {}, {}
        for line in lines[:-1]:
            fields = line.split("\t")
            if fields[0] == "end" and len(fields) == 6:
                mine[fields[4]] = (fields[2], float(fields[3]), fields[5])
            elif fields[0] == "internal" and len(fields) == 3 and fields[2] == "none":
                self.internal[fields[1]] = None
            elif fields[0] == "internal" and len(fields) == 6:
                self.internal[fields[1]] = (float(fields[3]), fields[4], fields[5])
            else:
                raise Failure(f"{result}: cannot read '{line}'")

        # The session must time every endpoint as the sign-off did
        if set(mine) != set(self.ends):
            raise Failure(f"{self.key}: the timing session has {len(mine)} endpoints, the sign-off {len(self.ends)}")
        self.sta_difference = max(abs(mine[end][1] - self.ends[end][1]) for end in self.ends)
        if self.sta_difference > SLACK_TOLERANCE or any(mine[end][0] != self.ends[end][0] for end in self.ends):
            raise Failure(f"{self.key}: the timing session differs from the sign-off's sta.tsv by "
                          f"{self.sta_difference:.6f} ns")
        if set(self.internal) != set(self.units):
            raise Failure(f"{self.key}: the timing session gave internal paths of {len(self.internal)} units, "
                          f"expected {len(self.units)}")
        say(f"{self.key}: timing session took {self.sta_seconds:.0f} s, largest difference to sta.tsv "
            f"{self.sta_difference * 1000:.3f} ps")

    def slack_table(self):
        rows = {}
        for end, (role, slack, start) in self.ends.items():
            if role != "setup":
                continue
            unit = self.unit(end.split("/")[0]) or "(no unit)"
            row = rows.setdefault(unit, [0, None, None])
            row[0] += 1
            if row[1] is None or slack < row[1]:
                row[1] = slack
                instance = start.split("/")[0]
                row[2] = f"port ``{start}``" if "/" not in start else (self.unit(instance) or "(no unit)")
        table = []
        for unit in sorted(rows, key=lambda unit: rows[unit][1]):
            count, worst, start = rows[unit]
            internal = self.internal.get(unit)
            if internal is not None and internal[0] < worst - SLACK_TOLERANCE:
                raise Failure(f"{self.key}: {unit} has an internal path at {internal[0]} ns, below its worst "
                              f"endpoint in sta.tsv ({worst} ns)")
            table.append((unit, count, worst, start, internal))
        return table


# The fold that the derivative forms for the engine it does not have
def fold_analysis(level, levels):
    rtl = [name for name in level.report["inputs"] if name.endswith("rtl/window/window_unit.v")]
    if len(rtl) != 1:
        raise Failure(f"{level.folder}/report.json names no window unit source")
    source = need(rtl[0])
    if sha256(source) != level.report["inputs"][rtl[0]]:
        raise Failure(f"{source} has changed since the run {level.folder}")
    text = open(source).read()
    for statement in FOLD_RTL:
        if statement not in text:
            raise Failure(f"{source} no longer has '{statement}'; the fold analysis must be reviewed")

    registers = {name for name in level.instances if level.kind(name) == "register"}
    fold = {side: {name for name in registers if FOLD_REGISTER.match(name) and f".{side}_" in name}
            for side in ("lo", "hi")}
    if not fold["lo"] or not fold["hi"]:
        raise Failure(f"{level.key}: no registers u_window.lo_*_shifted or hi_*_shifted in the netlist")
    lo, hi = level.cone(fold["lo"], "D"), level.cone(fold["hi"], "D")
    select = level.cone({name for name in registers if SELECT_REGISTER.match(name)}, "D")
    memories = {side: {name for name in level.instances if name.startswith(f"u_window.u_coef_{side}.")}
                for side in ("lo", "hi")}
    outside = {name for name in lo | hi if level.unit(name) not in ("u_window", None)}
    if outside:
        raise Failure(f"{level.key}: the fold cones reach {len(outside)} cells outside the window unit")

    def measure(names):
        area = sum(level.library[level.instances[name][0]]["area"] for name in names)
        power = sum(sum(level.power[name][1:]) for name in names)
        return len(names), area, power

    rows = [
        ("Lo fold: multiply-add, rounding, ``lo_*_shifted`` registers", measure((lo - hi) | fold["lo"]), 0.5),
        ("Hi fold: multiply-add, rounding, ``hi_*_shifted`` registers", measure((hi - lo) | fold["hi"]), 0.5),
        ("Logic shared by both folds (old-sample gating, input buffers)", measure(lo & hi), 0.5),
        ("Saturation of both folds and engine A's select (inputs of ``fold_data_a``)", measure(select - lo - hi),
         None),
        ("Coefficient memory ``u_coef_lo`` (macro, read registers, gates)", measure(memories["lo"]), 0.5),
        ("Coefficient memory ``u_coef_hi`` (macro, read registers, gates)", measure(memories["hi"]), 0.5),
    ]
    removed = sum(1 for name in registers if ENGINE_B_REGISTERS.match(name))
    kept_a = sum(1 for name in registers if ENGINE_A_REGISTERS.match(name))
    others = [(other.title, sum(1 for name in other.instances
                                if ENGINE_B_REGISTERS.match(name) and other.kind(name) == "register"))
              for other in levels if other is not level]
    unnamed = sum(1 for name in lo | hi if level.unit(name) is None)
    return {"rows": rows, "removed": removed, "kept_a": kept_a, "others": others, "source": source,
            "unnamed": unnamed}


def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    numeric = [all(re.fullmatch(r"[-+]?[\d,.]+", cell) for cell in column[1:] if cell) for column in columns]

    def line(row):
        return "  ".join(cell.rjust(width) if number else cell.ljust(width)
                         for cell, width, number in zip(row, widths, numeric)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def mw(value):
    return f"{value:.3f}"


# Power and leaf clock power by sub-unit of the engines, the window unit and the beat delay
def sub_unit_section(level):
    total = level.total
    units = [unit for unit in SUBDIVIDED if any(level.unit(name) == unit for name in level.instances)]
    lines = ["Power by sub-unit", "~" * 17, ""]
    lines.append(
        "Each table below splits one unit of the table above together with its macros, so its total is the "
        "unit's line plus the lines of its macros. A macro's row also holds the share of cells without a unit "
        "name that drive its pins. Power is in mW, and the share is of the level's "
        f"{total:.3f} mW. Cell counts include those shares, rounded.")
    lines.append("")
    for unit in units:
        rows, expected = level.part_table(unit)
        level.part_tables[unit] = rows
        body = []
        for label, (cells, flops, internal, switching, leakage) in rows.items():
            power = internal + switching + leakage
            body.append([label, f"{cells:,.0f}", f"{flops:,.0f}", mw(internal), mw(switching), mw(leakage), mw(power),
                         f"{100 * power / total:.1f}"])
        sums = [sum(row[index] for row in rows.values()) for index in range(5)]
        body.append(["Total", f"{sums[0]:,.0f}", f"{sums[1]:,.0f}", mw(sums[2]), mw(sums[3]), mw(sums[4]),
                     mw(sum(sums[2:])), f"{100 * sum(sums[2:]) / total:.1f}"])
        lines += [f"``{unit}``, {expected:.3f} mW with its macros.", ""]
        lines += table(["Sub-unit", "Cells", "Flip-flops", "Internal", "Switching", "Leakage", "Total", "Share (%)"],
                       body)

    rows, leaves, branches, leaf_total, named = level.clock_part_table()
    level.leaf_rows = rows
    clock_total = sum(sum(level.power[name][1:]) for name in level.clock_cells)
    named_power = sum(sum(level.power[name][1:]) for name in named)
    if named:
        overlap = (f"{len(named)} of the leaf cells are clock gates named in a unit ({named_power:.3f} mW), which "
                   "the tables above already count in their sub-units' rows.")
    elif branches:
        overlap = ("No other clock gate drives a clock pin directly, so every leaf cell and branch buffer is on the "
                   "clock tree line of the unit table, and this power comes on top of the tables above.")
    else:
        overlap = ("No clock gate drives a clock pin directly, so every leaf cell is on the clock tree line of the "
                   "unit table, and this power comes on top of the tables above.")
    if branches:
        buffers = sum(len(cells) for cells in branches.values())
        branch_power = sum(sum(level.power[cell][1:]) for cells in branches.values() for cell in cells)
        gate_power = sum(sum(level.power[gate][1:]) for gate in branches)
        lines.append(
            f"Clock power by sub-unit follows. {len(leaves) - len(branches):,} cells of the clock network drive "
            "clock pins of registers and macros directly (leaf buffers and SRAM clock taps). The "
            f"{len(branches)} word clock gates of the lines kept in place drive the clock pins of their words "
            f"through {buffers:,} buffers below their GCLK pins, so each gate's gated branch counts as one leaf: "
            "the power of all the buffers of the branch, its root buffer included, is shared among the clock pins "
            "that the branch reaches, which are the registers of the one word that the gate clocks. Leaf cells and "
            f"branches draw {leaf_total:.3f} mW of the network's {clock_total:.3f} mW, the branches "
            f"{branch_power:.3f} mW of it. The gates themselves ({gate_power:.3f} mW) are on the word clock gate "
            "rows of the tables above and are left out here. The power of each other leaf cell is shared among the "
            "sub-units of the clock pins it drives, in proportion to the number of pins. Only the leaf level and "
            "the gated branches are split, and the rest of the tree is not, so the figures are an estimate of what "
            "a sub-unit's clock costs. " + overlap)
    else:
        lines.append(
            f"Clock power by sub-unit follows. {len(leaves):,} cells of the clock network drive clock pins of "
            f"registers and macros directly (leaf buffers and SRAM clock taps), and they draw {leaf_total:.3f} mW "
            f"of the network's {clock_total:.3f} mW. The power of each leaf cell is shared among the sub-units of "
            "the clock pins it drives, in proportion to the number of pins. Only the leaf level is split, and the "
            "rest of the tree is not, so the figures are an estimate of what a sub-unit's clock costs. " + overlap)
    if (SPARES, "") in rows:
        lines[-1] += (f" The row of the spare cells holds the share of the {rows[(SPARES, '')][0]} clock pins of the "
                      "spare flip-flops, by the same rule.")
    lines.append("")
    body = []
    for unit in units:
        for label in part_rows(unit, level.in_place):
            if (unit, label) in rows:
                sinks, power = rows[(unit, label)]
                body.append([f"``{unit}``", label, f"{sinks:,}", mw(power), f"{100 * power / leaf_total:.1f}"])
    if (SPARES, "") in rows:
        sinks, power = rows[(SPARES, "")]
        body.append([SPARES, "", f"{sinks:,}", mw(power), f"{100 * power / leaf_total:.1f}"])
    sinks, power = rows.get((OTHER_UNITS, ""), (0, 0.0))
    body.append([OTHER_UNITS, "", f"{sinks:,}", mw(power), f"{100 * power / leaf_total:.1f}"])
    body.append(["Total", "", f"{sum(row[0] for row in rows.values()):,}", mw(leaf_total), "100.0"])
    lines += table(["Unit", "Sub-unit", "Clock sinks", "Leaf clock power (mW)", "Share of leaf power (%)"], body)
    return lines


# Short name of a level (Release 1.3)
def release(level):
    return " ".join(level.title.split()[:2])


# Table of parts of two levels with their totals and differences
def compare_table(old, new, rows):
    body = [[label, mw(before), mw(after), f"{after - before:+.3f}"] for label, before, after in rows]
    before, after = sum(row[1] for row in rows), sum(row[2] for row in rows)
    body.append(["Total", mw(before), mw(after), f"{after - before:+.3f}"])
    return table(["Part", release(old), release(new), "Difference"], body)


# Release 1.3 against Release 1.1 by class and by the sub-units that the lines kept in place changed
def comparison_section(old, new):
    lines = ["Release 1.3 against Release 1.1", "-------------------------------", ""]
    lines.append(
        f"Release 1.3 draws {new.total:.3f} mW in the sustained run, {abs(old.total - new.total):.3f} mW "
        f"{'less' if new.total < old.total else 'more'} than "
        f"the Release 1.1 frame skip ECO ({old.total:.3f} mW), whose function it keeps. The specification, section "
        "Release 1.3 power recovery, sets the goal at 240 mW. The tables below give both levels in mW, from the "
        "tables of the two sections above, and a negative difference is a saving.")
    lines.append("")

    rows = []
    (old_classes, old_leakage), (new_classes, new_leakage) = old.class_table(), new.class_table()
    for label in old_classes:
        rows.append((label, sum(old_classes[label][1:]), sum(new_classes[label][1:])))
    rows.append(("Leakage of every cell", old_leakage[1], new_leakage[1]))
    lines += ["The first table is by class, and its first four rows hold internal and switching power only, as in "
              "the class tables.", ""]
    lines += compare_table(old, new, rows)

    lines.append(
        "The second table is by sub-unit. Release 1.1 holds the hold multiplexers of each feedback line among the "
        "stage's combinational cells, which carry no name of the line, so each flop stage is compared whole "
        "without its twiddle multiplier: the line, the butterfly, the output registers and their logic, that is "
        "every row of the stage but the twiddle in the sub-unit tables. The beat delay is compared as a unit. "
        "The leaf clock row is the leaf clock power that the clock tables give to these sub-units, the gated "
        "branches of Release 1.3 included, which the unit tables hold on the clock tree line. The rest of the "
        "block is what remains of the total.")
    lines.append("")

    def stage_power(level, unit, stage, table_of):
        where = f"Stage {stage} ``u_flop_stages.stage[{stage - 4}]``"
        return sum(table_of(level, unit, label) for label in level.part_tables[unit] if label.startswith(where))

    def part_power(level, unit, label):
        return sum(level.part_tables[unit][label][2:])

    def leaf_power(level, unit, label):
        return level.leaf_rows.get((unit, label), (0, 0.0))[1]

    rows = []
    for unit in ENGINES:
        for stage in range(4, 8):
            rows.append((f"``{unit}`` stage {stage}, ``u_flop_stages.stage[{stage - 4}]`` without the twiddle",
                         stage_power(old, unit, stage, part_power), stage_power(new, unit, stage, part_power)))
    rows.append(("``u_beat_delay``", sum(part_power(old, "u_beat_delay", label)
                                        for label in old.part_tables["u_beat_delay"]),
                 sum(part_power(new, "u_beat_delay", label) for label in new.part_tables["u_beat_delay"])))
    clock = []
    for level in (old, new):
        clock.append(sum(stage_power(level, unit, stage, leaf_power) for unit in ENGINES for stage in range(4, 8))
                     + sum(leaf_power(level, "u_beat_delay", label) for label in level.part_tables["u_beat_delay"]))
    rows.append(("Leaf clock of the sub-units above", *clock))
    rows.append(("Rest of the block", old.total - sum(row[1] for row in rows), new.total - sum(row[2] for row in rows)))
    lines += compare_table(old, new, rows)
    return lines


# Power by class with the spare cells and the port buffers on rows of their own, and the leakage of every cell
def spare_classes(level):
    classes = collections.OrderedDict((label, 0.0) for label in (
        "Clock network and clock gates", "Registers", "Combinational logic", "SRAM macros", SPARE_CLASS, PORT_CLASS))
    leakage = 0.0
    for name, (cell, internal, switching, leak) in level.power.items():
        leakage += leak
        if name in level.physical:
            continue
        kind = level.kind(name)
        if name in level.spares:
            label = SPARE_CLASS
        elif level.port_buffer(name):
            label = PORT_CLASS
        elif name in level.clock_cells:
            label = "Clock network and clock gates"
        elif kind == "macro":
            label = "SRAM macros"
        elif kind in ("register", "clock_gate"):
            label = "Registers"
        else:
            label = "Combinational logic"
        classes[label] += internal + switching
    return classes, leakage


# Power by line of the unit table, with the macros on one line
def unit_lines(level):
    lines = collections.OrderedDict()
    for label, _, internal, switching, leakage in level.unit_table():
        if label.startswith("``") and label.endswith(")"):
            label = "SRAM macros"
        lines[label] = lines.get(label, 0.0) + internal + switching + leakage
    return lines


# Release 1.4 against Release 1.3 by class, with the spare cells and port buffers apart, and by unit
def spare_comparison_section(old, new):
    lines = ["Release 1.4 against Release 1.3", "-------------------------------", ""]
    islands = len({name.split("_")[1] for name in new.spares})
    flops = [name for name in new.spares if new.kind(name) == "register"]
    ports = [name for name in new.instances if new.port_buffer(name)]
    margin = POWER_GOAL - new.total
    lines.append(
        f"Release 1.4 draws {new.total:.3f} mW in the sustained run, {abs(new.total - old.total):.3f} mW "
        f"{'more' if new.total > old.total else 'less'} than Release 1.3 ({old.total:.3f} mW), whose netlist it lays "
        f"out again with {len(new.spares):,} spare cells in {islands} islands and {len(ports)} port buffers. The goal "
        f"stays at {POWER_GOAL:.0f} mW, as the specification sets it in section Release 1.3 power recovery, and "
        f"Release 1.4 is {abs(margin):.3f} mW {'under' if margin >= 0 else 'over'} it. The tables below give both "
        "levels in mW, and a positive difference is a cost.")
    lines.append("")

    (old_classes, old_leakage), (new_classes, new_leakage) = spare_classes(old), spare_classes(new)
    rows = [(label, old_classes[label], new_classes[label]) for label in old_classes]
    rows.append(("Leakage of every cell", old_leakage, new_leakage))
    lines += ["The first table is by class. As in the class tables, its first six rows hold internal and switching "
              "power only, and the clock network is counted without the port buffers of clk and aclk, which have "
              "a row of their own with the other port buffers.", ""]
    lines += compare_table(old, new, rows)

    def drawn(names, leakage=False):
        return sum(new.power[name][3] if leakage else sum(new.power[name][1:]) for name in names)

    spare_power = drawn(new.spares)
    leaf_sinks, leaf_power = new.leaf_rows.get((SPARES, ""), (0, 0.0))
    clock_ports = [name for name in ports if name in new.clock_cells]
    placed = collections.Counter()
    for name in ports:
        if name in new.clock_cells:
            placed[CLOCK_TREE] += drawn([name])
            continue
        for target, share in new.shares[name].items():
            placed[target if target in (TOP_LEVEL, CLOCK_TREE) else "units"] += drawn([name]) * share
    clock_change = new_classes["Clock network and clock gates"] - old_classes["Clock network and clock gates"]
    lines.append(
        f"The {len(new.spares):,} spare cells draw {spare_power:.3f} mW, {drawn(flops):.3f} mW of it in the "
        f"{len(flops)} flip-flops, whose clock pins toggle with their clock, and their leakage is "
        f"{drawn(new.spares, leakage=True) * 1000:.1f} uW. The leaf cells of the clock network give "
        f"{leaf_power:.3f} mW to the {leaf_sinks} clock pins of the spare flip-flops by the rule of the clock "
        f"tables, so the spares cost {spare_power + leaf_power:.3f} mW with their share of the leaf clock. Of the "
        f"clock network's change of {clock_change:+.3f} mW, that share takes {leaf_power:.3f} mW, and the rest, "
        f"{clock_change - leaf_power:+.3f} mW, is in the upper tree and the other leaf cells of a tree that was "
        "built again with the spares in place, which the record does not split further. The "
        f"{len(ports)} port buffers draw {drawn(ports):.3f} mW, {drawn(clock_ports):.3f} mW of it in the "
        f"{len(clock_ports)} buffers of the clock ports. The level's own tables hold {placed[CLOCK_TREE]:.3f} mW "
        f"of it on the clock tree line, {placed[TOP_LEVEL]:.3f} mW on the top-level line and "
        f"{placed['units']:.3f} mW in the units that the input buffers feed.")
    lines.append("")

    old_lines, new_lines = unit_lines(old), unit_lines(new)
    units = list(dict.fromkeys(label for label in list(new_lines) + list(old_lines) if label.startswith("``")))
    small = [label for label in units if max(old_lines.get(label, 0.0), new_lines.get(label, 0.0)) < 0.1]
    rows = [(label, old_lines.get(label, 0.0), new_lines.get(label, 0.0)) for label in units if label not in small]
    rows.append((f"{len(small)} other units, each under 0.1 mW", sum(old_lines.get(label, 0.0) for label in small),
                 sum(new_lines.get(label, 0.0) for label in small)))
    for label in ("SRAM macros", CLOCK_TREE, SPARES, TOP_LEVEL, PHYSICAL):
        if label in old_lines or label in new_lines:
            rows.append((label, old_lines.get(label, 0.0), new_lines.get(label, 0.0)))
    lines.append(
        "The second table is by unit, from the unit tables of the two levels' sections, with the SRAM macros on "
        "one line. The units' lines hold the shares of the cells without a unit name that feed them, the input port "
        "buffers of Release 1.4 among them, and the clock tree line holds the buffers of the clock ports.")
    lines.append("")
    lines += compare_table(old, new, rows)
    return lines


def write_record(path, levels, folds):
    runs = ", ".join(f"{level.folder} (final DEF {level.def_sha[:12]})" for level in levels)
    lines = [f".. Generated by scripts/power_slack.py via make power-slack from {runs}. Do not edit.", "",
             "Power and slack by unit", "=======================", ""]
    lines.append(
        "This record shows where the power and the setup slack of each level go, unit by unit, as input to the "
        "next design change. Power is the sign-off's per-instance power of the sustained bench run at the typical "
        f"corner ({POWER_CORNER}, mode func), from ``power/instances.tsv`` of each run, with the switching activity "
        "that the sign-off counted in its simulation of the routed netlist without cell delays. Slack is at the slow "
        f"corner ({CORNER}) in mode func.")
    lines.append("")
    lines += table(["Level", "Run folder", "Final DEF (sha256)", "Total power (mW)", "Worst setup slack (ns)"],
                   [[level.title, f"``{level.folder}``", f"``{level.def_sha[:16]}``", mw(level.total),
                     f"{level.worst_setup:+.3f}"] for level in levels])
    absent = [LEVELS[key][0] for key in LEVELS if key not in {level.key for level in levels}]
    if absent:
        lines += [f"Not in this record: {', '.join(absent)} (no run folder was given).", ""]

    lines += ["Method", "------", ""]
    lines.append(
        "A cell belongs to the top-level instance that its flat name starts with (``u_fft_a`` for "
        "``u_fft_a.u_stage3.write_pointer[3]$_DFFE_PP0P_``), or to the instance inside a top-level generate "
        "block (``g_engine_b.u_fft_b``), and each SRAM macro has a line of its own. Cells without a unit name "
        "(``_1094_``, ``rebuffer123``, ``load_slew45``, and the ECO's buffers named after an unnamed driver or a "
        "generate block, such as ``fs__1385_.fs_iso_121``) are attributed by "
        "connectivity in the routed netlist that the run exported from its own DEF (``layout/final.v``), because "
        "the flow's build folder may already hold a later layout. The outputs are followed through other unnamed "
        "cells to the first cells that carry a unit name, and the cell's power is shared among those units in "
        "proportion to the number of such cells reached. What reaches only output ports stays on the top-level "
        "line.")
    lines.append("")
    lines.append(
        "The clock network is found by connectivity, not by name: it holds every cell on a path from the clk or "
        "aclk port to a clock pin of a register, macro or clock gate, passing clock gates (``sg13g2_slgcp_1``) "
        "from CLK to GCLK only. Clock tree buffers, SRAM clock taps and clock gates are therefore counted with it "
        "whatever their names. Registers are the flip-flops and latches of the Liberty, and fill, decap and "
        "antenna cells, which are not in the netlist, carry leakage only.")
    lines.append("")
    lines.append(
        "The FFT engines, the window unit and the beat delay are split one level further by the flat name: into "
        "the instances of their RTL (``u_stage1``, ``u_fb1``, ``u_twiddle1``, ``u_result_control``) and, in the "
        "flop stages, into the generate blocks ``u_flop_stages.stage[0]`` to ``stage[5]``, which are stages 4 to "
        "9. Within a flop stage the ``line`` flip-flops, the other flip-flops and the combinational cells each "
        "have a row, and the twiddle multiplier (``multiply.u_twiddle``, ``diagonal.u_twiddle`` or ``rotate``) "
        "has one more. Synthesis named the gates of the flop stages and the engine's own gates after the module "
        "that holds them (``u_fft_a.u_flop_stages._08421_``), so these gates go to the sub-units of their engine "
        "that their outputs reach, by the rule above. What reaches none stays on the rest of the engine, with the "
        "engine's input registers. Cells without a unit name are shared as before, and each named cell reached "
        "counts for its sub-unit. The window unit's gates carry the unit's name only, so its fold datapath is "
        "the input cone of the ``lo_*_shifted`` and ``hi_*_shifted`` registers back to registers and macros, and "
        "its saturation and select stage is the rest of the input cone of ``fold_data_a`` and ``fold_data_b``. "
        "Each memory's wrapper (read registers, clock gates, tie cells) has a row apart from its macro. The beat "
        "delay is split by the position in ``delay_x`` and ``delay_y``. In Release 1.3 the feedback lines of "
        "stages 4 to 7 (``u_flop_stages.stage[0].in_place.u_line`` to ``stage[3]``) and positions 1 to 21 of the "
        "beat delay (``u_beat_delay.u_line``) are lines kept in place, and each has rows for its words "
        "(``slot[5].word.data``), its head and shift count registers (``head``, ``count``), its word clock gates "
        "(``slot[5].word.u_gate.u_cell``) and its combinational cells, which are the read multiplexer, the group "
        "gating of the write data and the write decode, with the cells that synthesis named after a register of "
        "the line. That level's beat delay has rows for position 0 (``position_0_x``, ``position_0_y``), the "
        "line and positions 22 to 24 (``tap_x``, ``tap_y``). The script stops if a sub-unit pattern "
        "matches no cell of a unit that the level has, if a row holds no cell, or if the rows of a unit add up to "
        "more than 0.001 mW away from the unit's line and its macros' lines.")
    lines.append("")
    if any(level.spares for level in levels):
        lines.append(
            "Release 1.4 keeps the lines of Release 1.3 in place and has the same rows. Its spare cells (instance "
            "names ``spare_*``, such as ``spare_12_5``, with the tie nets ``spare_12_tie_0``) are scan flip-flops, "
            "gates, tie cells and antenna diodes, found by name. They have a line of their own in the unit table, "
            "outside every unit, and are not shared out by connectivity. The script stops if a spare drives "
            "anything but other spares, or if a pin of a spare is driven by anything but a spare, the clock pins "
            "of the flip-flops aside, so a spare that a metal-only change has joined to the design would stop the "
            "run. The power of a leaf cell that drives clock pins of spare flip-flops is shared among its pins by "
            "the rule of the clock tables, and the spares' share has a row of its own there, while the unit table "
            "keeps it on the clock tree line, as it does for every unit. In the class tables the spare flip-flops "
            "count as registers and the other spares as combinational logic. The port buffers (``port_clk``, "
            "``port_dma_data_5_``) have no unit name and are attributed like other such cells: those of clk and "
            "aclk are in the clock network, those of output ports stay on the top-level line, and those of input "
            "ports go to the units they feed. The comparison of Release 1.4 with Release 1.3 takes the spare cells "
            "and the port buffers by name onto rows of their own.")
        lines.append("")
    lines.append(
        "``sta.tsv`` of the sign-off gives only the worst path of each endpoint, which hides a unit's internal "
        "paths wherever a path from another unit is worse. The internal figure therefore comes from a timing "
        "session of this script (``scripts/power_slack.tcl``) on the run's own DEF, slow-corner Liberty, SPEF and "
        "effective constraints, which asks for the worst setup path from the unit's cells to the unit's cells. "
        "The same session lists every endpoint's worst path and must agree with ``sta.tsv`` to within "
        f"{SLACK_TOLERANCE * 1000:.0f} ps at every endpoint, or the script fails.")
    lines.append("")

    for level in levels:
        heading = f"{level.title} ({level.top})"
        lines += [heading, "-" * len(heading), ""]
        rows = level.unit_table()
        total = level.total
        lines += [f"Power by unit, in mW, of {total:.3f} mW in all.", ""]
        body = [[label, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage),
                 f"{100 * (internal + switching + leakage) / total:.1f}"]
                for label, _, internal, switching, leakage in rows]
        sums = [sum(row[index] for row in rows) for index in (2, 3, 4)]
        body.append(["Total", mw(sums[0]), mw(sums[1]), mw(sums[2]), mw(sum(sums)), "100.0"])
        lines += table(["Unit or macro", "Internal", "Switching", "Leakage", "Total", "Share (%)"], body)
        excluded = "the clock network and the spares" if level.spares else "the clock network"
        lines.append(
            f"Of the {len(level.shares):,} cells without a unit name outside {excluded}, the units took a "
            f"share worth {level.attributed[0]:,.0f} cells and {level.attributed[1]:.3f} mW. {level.unattributed} "
            "of them reach output ports, and that share stays on the top-level line.")
        if level.spares:
            flops = sum(1 for name in level.spares if level.kind(name) == "register")
            spare_power = sum(sum(level.power[name][1:]) for name in level.spares)
            lines[-1] += (f" The {len(level.spares):,} spare cells, {flops} of them flip-flops, are on a line of "
                          f"their own ({spare_power:.3f} mW).")
        lines.append("")

        classes, leakage = level.class_table()
        body = []
        for label, (count, internal, switching) in classes.items():
            body.append([label, f"{count:,}", mw(internal), mw(switching), mw(internal + switching),
                         f"{100 * (internal + switching) / total:.1f}"])
        body.append(["Leakage of every cell", f"{leakage[0]:,}", "", "", mw(leakage[1]),
                     f"{100 * leakage[1] / total:.1f}"])
        added = sum(internal + switching for _, internal, switching in classes.values()) + leakage[1]
        body.append(["Sum of the classes", "", "", "", mw(added), f"{100 * added / total:.1f}"])
        lines += ["Power by class, in mW. The first four rows are internal and switching power only.", ""]
        lines += table(["Class", "Cells", "Internal", "Switching", "Power", "Share (%)"], body)
        figures = level.report["figures"]
        gates = sum(1 for name in level.clock_cells if level.kind(name) == "clock_gate")
        named = sum(1 for name in level.clock_cells if name.startswith(CLOCK_NAMES))
        other = len(level.clock_cells) - gates - named
        misnamed = sum(1 for name in level.instances if name.startswith(CLOCK_NAMES) and name not in level.clock_cells)
        outside = f"{misnamed} cells of those names are outside it." if misnamed else \
            "Every cell of those names is in it."
        lines.append(
            f"The classes add up to {added:.3f} mW against {total:.3f} mW in ``power/instances.tsv`` and "
            f"{figures['power_mw']:.3f} mW in the run's report, whose own groups, leakage included, are clock "
            f"{figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, combinational "
            f"{figures['combinational_power_mw']:.3f} and macro {figures['macro_power_mw']:.3f} mW. The clock "
            f"network holds {len(level.clock_cells):,} cells: {gates} clock gates" + (", " if other else " and ")
            + f"{named:,} buffers named ``clkbuf_*``, ``sram_clock_tap*`` or ``aclk_delay*``"
            + (f", and {other} other cells" if other else "") + f". {outside}")
        if level.stray_gates:
            lines.append(f"{len(level.stray_gates)} clock gates drive no clock pin and count as registers.")
        lines.append("")

        lines += [f"Worst setup slack at {CORNER}, mode func, in ns. An internal path starts and ends in the unit. "
                  "The endpoints are those of the sign-off, the scan data pins of the flip-flops included.", ""]
        body = []
        for unit, count, worst, start, internal in level.slack_table():
            internal_text = "none" if internal is None else f"{internal[0]:+.3f}"
            if unit == "(no unit)":
                internal_text = ""
            name = unit if unit == "(no unit)" else f"``{unit}``"
            start_text = start if start == "(no unit)" or start.startswith("port") else f"``{start}``"
            body.append([name, f"{count:,}", f"{worst:+.3f}", start_text, internal_text])
        lines += table(["Unit", "Setup endpoints", "Worst, all paths", "Worst path starts in", "Worst internal"], body)
        lines.append(
            f"The timing session matched ``sta.tsv`` to {level.sta_difference * 1000:.3f} ps at every endpoint. "
            "The row without a unit is the top level's own logic.")
        if level.spares:
            spare_ends = sum(1 for end in level.ends if end.split("/")[0] in level.spares)
            lines[-1] += (f" {spare_ends} endpoints of the sign-off are on spare cells." if spare_ends else
                          " No endpoint of the sign-off is on a spare cell, since their data, scan and reset pins "
                          "are tied.")
        lines.append("")

        lines += level.sub_units

        if level.key in folds:
            fold = folds[level.key]
            lines += ["Engine B's fold in the window unit", "~" * 34, ""]
            others = "; ".join(f"{count} in the {title}" for title, count in fold["others"])
            others = f" ({others})" if others else ""
            lines.append(
                "The window unit forms two folds on every strobe, one with the lo and one with the hi coefficient "
                "memory, and reads both memories to do so. Engine A takes the hi fold in the upper half of each "
                "segment and the lo fold in the lower half (``fold_data_a <= a_in_high ? hi_folded : lo_folded``), "
                "and the two-engine levels give engine B the other. "
                + ("Synthesis removed engine B's output registers, whose outputs nothing reads in this top"
                   if not fold["removed"] else "Synthesis kept some of engine B's output registers")
                + f": the routed netlist has {fold['removed']} registers named ``u_window.fold_*_b``{others} and "
                f"{fold['kept_a']} named ``u_window.fold_*_a``. It kept both fold datapaths and both memory reads, "
                "because engine A's select needs each of them in one half of the segment, so engine B's fold is "
                "still formed and then dropped.")
            lines.append("")
            lines.append(
                "The datapath cells below are the input cones of the ``lo_*_shifted`` and ``hi_*_shifted`` "
                f"registers back to registers and macros, {fold['unnamed']:,} of them repair cells without a unit "
                "name (``rebuffer*``, ``remap*``, ``fanout*``). Each datapath and each memory "
                "serves engine B on half of the strobes, so half of their power is attributable to engine B. Area "
                "is the Liberty area.")
            lines.append("")
            body = []
            attributable = 0.0
            for label, (count, area, power), share in fold["rows"]:
                body.append([label, f"{count:,}", f"{area:,.0f}", mw(power), "not split" if share is None
                             else mw(power * share)])
                attributable += power * (share or 0.0)
            body.append(["Attributable to engine B", "", "", "", mw(attributable)])
            lines += table(["Part", "Cells", "Area (um2)", "Power (mW)", "Engine B's share (mW)"], body)
            lines.append(
                f"That is {100 * attributable / level.total:.1f} % of the level's power. The saturation and select "
                "stage is left out of it, because engine A's select needs its own half in any case. The RTL read "
                f"is ``{fold['source']}``, the one the run was made from.")
            lines.append("")

    keys = {level.key: level for level in levels}
    if "eco" in keys and "r13" in keys:
        lines += comparison_section(keys["eco"], keys["r13"])
    if "r13" in keys and "r14" in keys:
        lines += spare_comparison_section(keys["r13"], keys["r14"])

    lines += ["Not measured", "------------", ""]
    lines.append(
        "Power is that of one workload (the sustained run) at the typical corner, from activity without cell "
        "delays, so glitch power is left out, as the sign-off's power check notes. Hold slack, the shift mode and "
        "the other corners are not in this record. The share of a datapath or memory that engine B takes assumes "
        "that both halves of a segment toggle alike, and the clock power of the fold registers' clock gates is "
        "left in the clock network. Attribution of unnamed cells by connectivity is a convention, not a "
        "measurement, and so is the split of the leaf clock cells among sub-units, which leaves the upper clock "
        "tree unsplit. In the comparison of Release 1.3 with Release 1.1 the rest of the block moves as well, "
        "because each level has its own placement, clock tree and repair.")
    if "r13" in keys and "r14" in keys:
        lines[-1] += (" The same holds for Release 1.4 against Release 1.3: its placement, clock tree and repair "
                      "were made again around the spares and the port buffers, so not every difference outside their "
                      "rows is due to them.")
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Power and setup slack by unit from whole sign-off runs")
    parser.add_argument("levels", nargs="+", help="LEVEL=FOLDER, LEVEL one of " + ", ".join(LEVELS))
    parser.add_argument("--command", required=True, help="command that runs the timing session's Tcl script")
    parser.add_argument("--work", required=True, help="folder for the timing sessions")
    parser.add_argument("--out", required=True, help="record to write")
    arguments = parser.parse_args()
    start = time.time()
    try:
        levels = []
        for word in arguments.levels:
            key, _, folder = word.partition("=")
            if key not in LEVELS or not folder or key in {level.key for level in levels}:
                raise Failure(f"cannot read level argument '{word}'")
            levels.append(Level(key, folder))
        levels.sort(key=lambda level: list(LEVELS).index(level.key))

        # Read every input before the timing sessions, so that a bad input stops the run at once
        for level in levels:
            level.load()
        folds = {level.key: fold_analysis(level, levels) for level in levels if level.key == "single"}
        for level in levels:
            say(f"{level.key}: power by sub-unit and leaf clock power")
            level.sub_units = sub_unit_section(level)
        for level in levels:
            level.run_sta(arguments.command, arguments.work)
        write_record(arguments.out, levels, folds)
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL cannot read an input: {type(error).__name__} {error}")
        return 1
    say(f"wrote {arguments.out} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
