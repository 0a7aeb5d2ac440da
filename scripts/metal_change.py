#!/usr/bin/env python3
"""Change file of a metal-only fix

Takes the register inputs that a change alters (the difference list of the equivalence job between the old and the
new synthesized netlist) and the registers that only the new netlist has, copies the fan-in cone of each from the new
netlist, reuses every net of the routed netlist that has the same structure, writes the copied gates as cells of the
spare islands, and prints the change file that the metal-only stage reads.
"""

import argparse
import hashlib
import random
import time
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_diff  # noqa: E402
import eco_netlist  # noqa: E402

# Island cells by function, with their pins in the order the decompositions below use
ISLAND = {
    "inv": ("sg13g2_inv_1", ("A",), "Y"),
    "buf": ("sg13g2_buf_2", ("A",), "X"),
    "nand2": ("sg13g2_nand2_1", ("A", "B"), "Y"),
    "nor2": ("sg13g2_nor2_1", ("A", "B"), "Y"),
    "a21oi": ("sg13g2_a21oi_1", ("A1", "A2", "B1"), "Y"),
    "o21ai": ("sg13g2_o21ai_1", ("A1", "A2", "B1"), "Y"),
    "a22oi": ("sg13g2_a22oi_1", ("A1", "A2", "B1", "B2"), "Y"),
    "mux2": ("sg13g2_mux2_1", ("A0", "A1", "S"), "X"),
    "xor2": ("sg13g2_xor2_1", ("A", "B"), "X"),
}

# Kit cells as island cells: (island kind, inputs) steps, where an input is a pin of the kit cell or the output of an
# earlier step (a number); the last step gives the output
DECOMPOSE = {
    "inv": [("inv", ("A",))],
    "nand2": [("nand2", ("A", "B"))],
    "nor2": [("nor2", ("A", "B"))],
    "a21oi": [("a21oi", ("A1", "A2", "B1"))],
    "o21ai": [("o21ai", ("A1", "A2", "B1"))],
    "a22oi": [("a22oi", ("A1", "A2", "B1", "B2"))],
    "mux2": [("mux2", ("A0", "A1", "S"))],
    "xor2": [("xor2", ("A", "B"))],
    "and2": [("nand2", ("A", "B")), ("inv", (0,))],
    "or2": [("nor2", ("A", "B")), ("inv", (0,))],
    "xnor2": [("xor2", ("A", "B")), ("inv", (0,))],
    "nand2b": [("inv", ("A_N",)), ("nand2", (0, "B"))],
    "nor2b": [("inv", ("B_N",)), ("nor2", ("A", 0))],
    "a21o": [("a21oi", ("A1", "A2", "B1")), ("inv", (0,))],
    "o21a": [("o21ai", ("A1", "A2", "B1")), ("inv", (0,))],
    "a22o": [("a22oi", ("A1", "A2", "B1", "B2")), ("inv", (0,))],
    "nand3": [("nand2", ("A", "B")), ("inv", (0,)), ("nand2", (1, "C"))],
    "nor3": [("nor2", ("A", "B")), ("inv", (0,)), ("nor2", (1, "C"))],
    "and3": [("nand2", ("A", "B")), ("inv", (0,)), ("nand2", (1, "C")), ("inv", (2,))],
    "or3": [("nor2", ("A", "B")), ("inv", (0,)), ("nor2", (1, "C")), ("inv", (2,))],
    "a221oi": [("a22oi", ("A1", "A2", "B1", "B2")), ("inv", (0,)), ("nor2", (1, "C1"))],
    "nand3b": [("inv", ("A_N",)), ("nand2", (0, "B")), ("inv", (1,)), ("nand2", (2, "C"))],
    "and4": [("nand2", ("A", "B")), ("nand2", ("C", "D")), ("nor2", (0, 1))],
    "or4": [("nor2", ("A", "B")), ("nor2", ("C", "D")), ("nand2", (0, 1))],
    "nand4": [("nand2", ("A", "B")), ("nand2", ("C", "D")), ("nor2", (0, 1)), ("inv", (2,))],
    "nor4": [("nor2", ("A", "B")), ("nor2", ("C", "D")), ("nand2", (0, 1)), ("inv", (2,))],
}

# The scan twin of each flip-flop that synthesis gives a new register
SCAN_TWIN = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_1", "sg13g2_dfrbpq_1": "sg13g2_sdfrbp_1"}


def fail(message):
    print(f"metal change: {message}", file=sys.stderr)
    sys.exit(1)


def liberty_functions(paths):
    """Output function of each single-output cell: {cell: (inputs, expression)}."""
    functions = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            end = text.find("cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", body)
            found = re.findall(r"function\s*:\s*\"([^\"]+)\"", body)
            if len(found) == 1:
                functions[match.group(1)] = (pins, found[0])
    return functions


def evaluate(expression, values):
    """A Liberty function on 0/1 values, with !, *, + and ^ as in the Liberty format."""
    python = re.sub(r"[A-Za-z_]\w*", lambda m: str(values[m.group(0)]), expression)
    python = python.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(python) & 1  # noqa: S307, only digits and operators remain


class Signatures:
    """Values of a netlist's nets under the same random patterns: register, macro and clock-gate outputs and input
    ports are sources, keyed by name, so that two netlists with the same register names give equal values to equal
    functions of them."""

    def __init__(self, netlist, outputs, functions, drivers, width):
        self.netlist = netlist
        self.outputs = outputs
        self.drivers = drivers
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.compiled = {}
        for cell, (pins, expression) in functions.items():
            inputs = [pin for pin in pins if re.search(rf"\b{pin}\b", expression)]
            python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[cell] = (inputs, eval(f"lambda {', '.join(inputs)}: {python}"))  # noqa: S307
        self.functions = functions

    def source(self, key):
        # Eighths of the patterns at 1/2, 1/8, 7/8 and five biases of the source's own, so that rare conjunctions
        # such as one address of a decoder are met often enough
        generator = random.Random(hashlib.sha256(key.encode()).digest())
        part = self.width // 8
        value = 0
        for index in range(8):
            words = [generator.getrandbits(part) for _ in range(3)]
            bias = [1, 0, 2][index] if index < 3 else generator.randrange(3)
            segment = [words[0] & words[1] & words[2], words[0], words[0] | words[1] | words[2]][bias]
            value |= segment << (index * part)
        return value

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = self.source(f"undriven {current}")
                stack.pop()
                continue
            inst, pin = driver
            if inst == "":
                self.values[current] = self.source(f"port {current}")
                stack.pop()
                continue
            cell, pins = self.netlist.instances[inst]
            if eco_diff.TIE.match(cell):
                self.values[current] = self.mask if "hi" in cell else 0
                stack.pop()
                continue
            if eco_diff.is_register(cell) or cell not in self.compiled:
                self.values[current] = self.source(f"register {inst} {pin}")
                stack.pop()
                continue
            joined = dict(eco_netlist.pin_bits(pins))
            inputs, function = self.compiled[cell]
            waiting = [joined[p] for p in inputs if joined.get(p) is not None and joined[p] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            self.values[current] = function(*[self.values[joined[p]] for p in inputs]) & self.mask
            stack.pop()
        return self.values[net]


def check_decomposition(cell, kind, functions):
    """Stop unless the island cells of a decomposition give the kit cell's function on every input."""
    if cell not in functions:
        fail(f"no function of {cell} in the Liberty files")
    pins, expression = functions[cell]
    inputs = [pin for pin in pins if re.search(rf"\b{pin}\b", expression)]
    for code in range(1 << len(inputs)):
        values = {pin: (code >> bit) & 1 for bit, pin in enumerate(inputs)}
        results = []
        for island, step_inputs in DECOMPOSE[kind]:
            master, island_pins, _ = ISLAND[island]
            island_values = {p: results[s] if isinstance(s, int) else values[s] for p, s in zip(island_pins, step_inputs)}
            results.append(evaluate(functions[master][1], island_values))
        if results[-1] != evaluate(expression, values):
            fail(f"the island cells for {cell} differ from its function {expression} at {values}")


def placement_order(lines):
    """Gate lines in an order in which each joins a net that already has a pin, since the stage places a gate by the
    pins on its nets: routed nets have pins from the start, and a new net has them once a gate on it is placed."""
    placed = set()
    ordered = []
    waiting = list(lines)
    while waiting:
        for index, line in enumerate(waiting):
            nets = [word.split("=", 1)[1] for word in line.split("#")[0].split()[3:]]
            joined = [net for net in nets if not re.match(r"^(tree|chain|clock):", net)]
            if any(not net.startswith("new:") or net in placed for net in joined):
                placed.update(net for net in joined if net.startswith("new:"))
                ordered.append(waiting.pop(index))
                break
        else:
            fail(f"gate line '{waiting[0]}' joins only new nets that no placed gate reaches")
    return ordered


def kind_of(cell):
    match = re.match(r"^sg13g2_([a-z0-9]+)_\d+$", cell)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--db", required=True, help="routed netlist of the base layout")
    parser.add_argument("--changed", required=True, help="register inputs that differ, REGISTER:PIN a line")
    parser.add_argument("--registers", required=True, help="registers that only the new netlist has")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--chains", nargs="+", required=True, metavar="CLOCK=CHAINS",
                        help="scan chains that a new register of each clock may join, e.g. aclk=7 clk=0-6")
    parser.add_argument("--scan-enable", required=True, help="scan enable port")
    parser.add_argument("--prefix", required=True, help="prefix of new gate and net names")
    parser.add_argument("--title", required=True, help="first comment line of the change file")
    parser.add_argument("--term-candidates", type=int, default=300, help="nets tried in pairs for a patch term")
    parser.add_argument("--max-fanout", type=int, default=8, help="loads a routed net may have after the change")
    parser.add_argument("--min-ones", type=int, default=32, help="fewest patterns on which a patch term is 1")
    parser.add_argument("--patterns", type=int, default=65536, help="random patterns of the simulation")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chain_of = {}
    for entry in args.chains:
        clock, _, chains = entry.partition("=")
        if not chains:
            fail(f"--chains entry {entry} is not CLOCK=CHAINS")
        chain_of[clock] = chains

    outputs = eco_diff.read_libs(args.lib)
    functions = liberty_functions(args.lib)
    try:
        new = eco_netlist.read(args.new)
        db = eco_netlist.read(args.db)
        new_drivers, new_loads = new.drivers_and_loads(outputs)
        db_drivers, db_loads = db.drivers_and_loads(outputs)
    except eco_netlist.NetlistError as error:
        fail(str(error))
    print(f"metal change: read {len(new.instances)} cells of {args.new} and {len(db.instances)} of {args.db}")

    # Hash both netlists' nets by structure, and index the routed netlist's by hash
    new_hash = eco_diff.structure_hashes(new, outputs, new_drivers)
    db_hash = eco_diff.structure_hashes(db, outputs, db_drivers)
    db_by_hash = {}
    for net, (inst, _) in sorted(db_drivers.items()):
        if inst and (eco_diff.TRANSPARENT.match(db.instances[inst][0]) or eco_diff.TIE.match(db.instances[inst][0])):
            continue
        db_by_hash.setdefault(db_hash[net], net)

    # Simulate both netlists on the same random patterns, and index the routed netlist's nets by value, taking a net
    # that a logic gate, a register or a port drives before one behind a buffer
    start = time.time()
    new_values = Signatures(new, outputs, functions, new_drivers, args.patterns)
    db_values = Signatures(db, outputs, functions, db_drivers, args.patterns)
    db_by_value = {}
    value_nets = defaultdict(list)
    for net, (inst, _) in sorted(db_drivers.items(), key=lambda item: (
            bool(item[1][0]) and bool(eco_diff.TRANSPARENT.match(db.instances[item[1][0]][0])), item[0])):
        if inst and eco_diff.TIE.match(db.instances[inst][0]):
            continue
        db_by_value.setdefault(db_values.value(net), net)
        value_nets[db_values.value(net)].append(net)

    # Of the routed nets with one value, take the one with the most room below the fanout limit
    added_loads = defaultdict(int)

    def roomiest(value, new_net):
        candidates = [net for net in value_nets.get(value, []) if sources_cover(new_net, net)]
        if not candidates:
            return None
        return max(candidates, key=lambda net: args.max_fanout - len(db_loads.get(net, [])) - added_loads[net])
    print(f"metal change: {len(db_by_value)} distinct values over {args.patterns} patterns in the routed netlist, "
          f"{time.time() - start:.0f} s")

    # Read the differences and the new registers
    changed = []
    for line in open(args.changed):
        line = line.strip()
        if line and not line.startswith("#"):
            name, pin = line.rsplit(":", 1)
            if name not in new.instances:
                name = name.replace("[", "\\[").replace("]", "\\]")
            if name not in new.instances or name not in db.instances:
                fail(f"changed point {line} is not a register of both netlists")
            changed.append((name, "D" if pin == "data" else pin))
    registers = []
    for line in open(args.registers):
        if line.strip() and not line.startswith("#"):
            registers.append(line.split()[1])
    if not changed and not registers:
        fail("the change alters no register input and adds no register")
    print(f"metal change: {len(changed)} register inputs differ, {len(registers)} registers are new")

    # Name new nets and gates in order
    counter = defaultdict(int)

    def new_name(kind):
        counter[kind] += 1
        return f"{args.prefix}_{kind}{counter[kind]}"

    register_net = {}
    for name in registers:
        cell, pins = new.instances[name]
        if cell not in SCAN_TWIN:
            fail(f"new register {name} is a {cell}, which has no spare twin")
        for pin, net in eco_netlist.pin_bits(pins):
            if pin in outputs[cell] and net is not None:
                base = re.sub(r"\$.*$", "", name).split(".")[-1].replace("\\", "")
                base = re.sub(r"[^A-Za-z0-9_]", "_", base)
                register_net[net] = f"{args.prefix}_{base}" + ("" if pin == "Q" else f"_{pin.lower()}")

    # Nets of a cone, up to its sources, and the sources themselves
    def cone(netlist, drivers, net):
        nets = set()
        sources = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            driver = drivers.get(current)
            if driver is None or driver[0] == "":
                sources.add(("port", current))
                continue
            cell, pins = netlist.instances[driver[0]]
            if eco_diff.is_register(cell) or eco_diff.TIE.match(cell) or cell not in functions:
                sources.add(("register", driver[0], driver[1]))
                continue
            stack.extend(n for p, n in eco_netlist.pin_bits(pins) if p not in outputs[cell] and n is not None)
        return nets, sources

    def sources_cover(new_net, db_net):
        """A routed net may stand for a new one only if its sources are among the new one's."""
        return cone(db, db_drivers, db_net)[1] <= cone(new, new_drivers, new_net)[1]

    # Map a net of the new netlist onto the routed netlist, copying its driver where no net has its structure
    net_map = {}
    copied = []
    inverted = []
    reused = set()

    def map_net(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_map:
                stack.pop()
                continue
            driver = new_drivers.get(current)
            if driver is None:
                fail(f"net {current} of the new netlist has no driver")
            inst, pin = driver
            if inst == "":
                net_map[current] = ("net", current)
                stack.pop()
                continue
            cell, pins = new.instances[inst]
            if eco_diff.TIE.match(cell):
                net_map[current] = ("tie", cell)
                stack.pop()
                continue
            if eco_diff.is_register(cell):
                if current in register_net:
                    net_map[current] = ("new", register_net[current])
                elif inst in db.instances:
                    db_pins = dict(eco_netlist.pin_bits(db.instances[inst][1]))
                    if db_pins.get(pin) is None:
                        fail(f"routed register {inst} has no net on {pin}")
                    net_map[current] = ("net", db_pins[pin])
                else:
                    fail(f"register {inst} of the new netlist is neither new nor in the routed netlist")
                stack.pop()
                continue
            found = roomiest(new_values.value(current), current) or db_by_hash.get(new_hash[current])
            if found is not None:
                net_map[current] = ("net", found)
                added_loads[found] += len(new_loads.get(current, []))
                reused.add(found)
                stack.pop()
                continue
            found = roomiest(new_values.value(current) ^ new_values.mask, current)
            if found is not None:
                net_map[current] = ("new", new_name("n"))
                inverted.append((found, net_map[current][1]))
                stack.pop()
                continue
            inputs = [(p, n) for p, n in eco_netlist.pin_bits(pins) if p not in outputs[cell] and n is not None]
            waiting = [n for _, n in inputs if n not in net_map]
            if waiting:
                stack.extend(waiting)
                continue
            if eco_diff.TRANSPARENT.match(cell):
                net_map[current] = net_map[inputs[0][1]]
                stack.pop()
                continue
            kind = kind_of(cell)
            if kind not in DECOMPOSE:
                fail(f"gate {inst} is a {cell}, which no island cell or decomposition gives")
            check_decomposition(cell, kind, functions)
            net_map[current] = ("new", new_name("n"))
            copied.append((inst, kind, dict(inputs), net_map[current]))
            stack.pop()

    def term(value, old_net, new_net):
        """One net, or two whose AND, give the value: [net] or [net, net], or None. The nets are taken from the
        routed input's cone and the new registers' outputs, and only where the new input's sources cover theirs,
        because a rare value can match an unrelated net on random patterns."""
        if bin(value).count("1") < args.min_ones:
            print(f"metal change: the patch term of {new_net} is 1 on only {bin(value).count('1')} of {args.patterns} "
                  f"patterns, too few to choose its nets by; its cone is copied")
            return None
        _, new_sources = cone(new, new_drivers, new_net)
        old_nets, _ = cone(db, db_drivers, old_net)
        term_values = {}
        for net in sorted(old_nets):
            _, sources = cone(db, db_drivers, net)
            if sources <= new_sources:
                term_values.setdefault(db_values.value(net), net)
        for name in registers:
            for pin, net in eco_netlist.pin_bits(new.instances[name][1]):
                if net in register_net and ("register", name, pin) in new_sources:
                    term_values[new_values.value(net)] = f"new:{register_net[net]}"
        if value in term_values:
            return [term_values[value]]
        covering = sorted((v for v in term_values if value & ~v & new_values.mask == 0 and v != new_values.mask),
                          key=lambda v: bin(v).count("1"))[:args.term_candidates]
        for index, first in enumerate(covering):
            for second in covering[index:]:
                if first & second == value:
                    return [term_values[first], term_values[second]]
        for index, first in enumerate(covering):
            for later, second in enumerate(covering[index + 1:], index + 1):
                both = first & second
                for third in covering[later + 1:]:
                    if both & third == value:
                        return [term_values[first], term_values[second], term_values[third]]
        return None

    def net_word(pin, net):
        return f"{pin}={net}"


    # A changed input that differs from the routed one by an OR or an AND-NOT of a term is patched at the register
    def patch_root(name, pin, old_net, new_net):
        old = db_values.value(old_net)
        new_value = new_values.value(new_net)
        added = new_value & ~old & new_values.mask
        removed = old & ~new_value & new_values.mask
        if added and removed:
            return None
        found = term(added or removed, old_net, new_net)
        if found is None:
            return None
        factors = list(found)
        output = new_name("n")
        if len(found) == 3:
            # Two of three factors through a NAND and an inverter
            pair = new_name("n")
            both = new_name("n")
            gate_patch.append(f"gate {new_name('g')} sg13g2_nand2_1 {net_word('A', found[0])} {net_word('B', found[1])} "
                              f"Y=new:{pair}")
            gate_patch.append(f"gate {new_name('g')} sg13g2_inv_1 A=new:{pair} Y=new:{both}")
            found = [f"new:{both}", found[2]]
        if added:
            # new = old | term
            if len(found) == 1:
                middle = new_name("n")
                gate_patch.append(f"gate {new_name('g')} sg13g2_nor2_1 A={old_net} {net_word('B', found[0])} Y=new:{middle}")
            else:
                middle = new_name("n")
                gate_patch.append(f"gate {new_name('g')} sg13g2_a21oi_1 {net_word('A1', found[0])} "
                                  f"{net_word('A2', found[1])} B1={old_net} Y=new:{middle}")
            gate_patch.append(f"gate {new_name('g')} sg13g2_inv_1 A=new:{middle} Y=new:{output}")
        else:
            # new = old & !term
            inverse = new_name("n")
            gate_patch.append(f"gate {new_name('g')} sg13g2_inv_1 A={old_net} Y=new:{inverse}")
            if len(found) == 1:
                gate_patch.append(f"gate {new_name('g')} sg13g2_nor2_1 A=new:{inverse} {net_word('B', found[0])} "
                                  f"Y=new:{output}")
            else:
                gate_patch.append(f"gate {new_name('g')} sg13g2_a21oi_1 {net_word('A1', found[0])} "
                                  f"{net_word('A2', found[1])} B1=new:{inverse} Y=new:{output}")
        kind = "OR" if added else "AND-NOT"
        print(f"metal change: {name}:{pin} is its routed input {kind} {' AND '.join(factors)}")
        return output

    # Cones of the changed inputs and of the new registers' data inputs
    moves = []
    gate_patch = []
    for name, pin in changed:
        pins = dict(eco_netlist.pin_bits(new.instances[name][1]))
        db_pins = dict(eco_netlist.pin_bits(db.instances[name][1]))
        if pins.get(pin) is None or db_pins.get(pin) is None:
            fail(f"{name}:{pin} is not joined in both netlists")
        patched = patch_root(name, pin, db_pins[pin], pins[pin])
        if patched is not None:
            moves.append((db_pins[pin], f"pin:{name}/{pin}", f"new:{patched}"))
            continue
        map_net(pins[pin])
        kind, target = net_map[pins[pin]]
        if kind == "tie":
            fail(f"{name}:{pin} becomes a constant, which the stage does not take")
        moves.append((db_pins[pin], f"pin:{name}/{pin}", target if kind == "net" else f"new:{target}"))

    register_lines = []
    for name in registers:
        cell, pins = new.instances[name]
        words = [f"gate {args.prefix}_{register_net[pins['Q']][len(args.prefix) + 1:]}", SCAN_TWIN[cell]]
        clock = pins.get("CLK")
        driver = new_drivers.get(clock)
        if driver is None or driver[0] != "":
            fail(f"new register {name} is not clocked straight from a port, so no spare on a free root can be it")
        words.append(f"CLK=clock:{clock}")
        for pin, net in eco_netlist.pin_bits(pins):
            if pin == "CLK" or net is None:
                continue
            if pin in outputs[cell]:
                words.append(f"{pin}=new:{register_net[net]}")
                continue
            if pin == "RESET_B":
                # The stage takes a leaf of the reset's buffer tree near the spare, so name the tree's root
                root = db_by_value.get(new_values.value(net))
                if root is None or not sources_cover(net, root):
                    fail(f"the reset of new register {name} is not a net of the routed netlist")
                words.append(f"RESET_B=tree:{root}")
                continue
            map_net(net)
            kind, target = net_map[net]
            if kind == "tie":
                fail(f"new register {name} has {pin} tied, which the change file does not take")
            else:
                words.append(f"{pin}={target}" if kind == "net" else f"{pin}=new:{target}")
        if clock not in chain_of:
            fail(f"no scan chains are given for clock {clock}")
        words += [f"SCE=tree:{args.scan_enable}", f"SCD=chain:{chain_of[clock]}"]
        register_lines.append(" ".join(words) + f"  # register {name}")

    # Copied gates as island cells, and inverters of routed nets whose complement the change needs
    gate_lines = []
    gate_lines.extend(gate_patch)
    for source, output in inverted:
        gate_lines.append(f"gate {new_name('g')} sg13g2_inv_1 A={source} Y=new:{output}  # complement of {source}")
    for inst, kind, inputs, (_, output) in copied:
        steps = DECOMPOSE[kind]
        results = []
        for index, (island, step_inputs) in enumerate(steps):
            master, island_pins, island_output = ISLAND[island]
            words = [f"gate {new_name('g')}", master]
            for island_pin, source in zip(island_pins, step_inputs):
                if isinstance(source, int):
                    words.append(f"{island_pin}=new:{results[source]}")
                    continue
                if source not in inputs:
                    fail(f"gate {inst} ({kind}) has no net on {source}")
                kind_in, target = net_map[inputs[source]]
                if kind_in == "tie":
                    fail(f"gate {inst} has {source} tied, which the change file does not take")
                words.append(f"{island_pin}={target}" if kind_in == "net" else f"{island_pin}=new:{target}")
            result = output if index == len(steps) - 1 else new_name("n")
            results.append(result)
            words.append(f"{island_output}=new:{result}")
            gate_lines.append(" ".join(words) + f"  # {inst}")

    # Stop where the change would load a routed net beyond the fanout limit
    final_loads = {}
    for line in register_lines + gate_lines:
        for word in line.split("#")[0].split()[3:]:
            pin, net = word.split("=", 1)
            if not re.match(r"^(new|tree|chain|clock):", net) and pin not in ("Y", "X", "Q", "Q_N"):
                final_loads[net] = final_loads.get(net, len(db_loads.get(net, []))) + 1
    for net, _, _ in moves:
        final_loads[net] = final_loads.get(net, len(db_loads.get(net, []))) - 1
    for target in [target for _, _, target in moves if not target.startswith("new:")]:
        final_loads[target] = final_loads.get(target, len(db_loads.get(target, []))) + 1
    over = {net: loads for net, loads in final_loads.items() if loads > args.max_fanout}
    if over:
        fail(f"the change loads routed nets beyond {args.max_fanout}: {sorted(over.items())[:5]}")

    # Write the change file
    with open(args.out, "w") as out:
        out.write(f"# {args.title}\n")
        out.write("# Generated by scripts/metal_change.py from the changed RTL's synthesized netlist, the difference list\n")
        out.write("# of the equivalence job against the base's synthesized netlist and the base's routed netlist.\n")
        out.write(f"# {len(copied)} synthesized gates copied as {len(gate_lines)} island cells, {len(registers)} new "
                  f"registers, {len(moves)} changed register inputs, {len(reused)} routed nets reused.\n")
        for line in placement_order(register_lines + gate_lines):
            out.write(line + "\n")
        for net, pattern, target in moves:
            out.write(f"move {net} {pattern} {target}\n")
    print(f"metal change: {len(copied)} gates copied as {len(gate_lines)} island cells, {len(registers)} registers, "
          f"{len(moves)} moves, {len(reused)} routed nets reused; wrote {args.out}")


if __name__ == "__main__":
    main()
