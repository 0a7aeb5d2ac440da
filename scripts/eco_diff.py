#!/usr/bin/env python3
"""Functional ECO from a new synthesized netlist onto a routed database.

cut:   writes two netlists for a register-by-register equivalence job between the old and the new synthesized netlist.
       The registers that only the new one has become free inputs of both, so that every register input that the
       change alters shows as a difference, and nothing else does.

cut-points: for an equivalence job that found differences but left points undecided, removes the registers whose
       inputs were found to differ from both netlists of the job, a buffer from a new free input of both driving each
       one's output net, so that
       the next job decides the points left. No other compare point changes, since each removed register's output was
       already a free variable that the job paired by name.

order: writes the union of the differences of several rounds in the order of the registers in the new netlist.

patch: takes the differences (a list of register inputs), copies into the database the fan-in cone that the new
       netlist gives each of them and each input of every new register, reusing database nets of equal structure,
       hangs each new flip-flop on the clock leaf of its nearest register of the same clock, splices it into the scan
       chain of its clock, finds the database gates that the change leaves unloaded, and writes all of it as a Tcl
       script for the layout session, with start places for the new cells and a summary of the counts.

Synthesis restructures logic far from a change, so gate names of the two netlists do not match; only register names
do. The cone is therefore copied from the new netlist and not matched gate by gate.
"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_netlist  # noqa: E402

# Cells that hold state or are kept whole: their outputs end a cone
SEQUENTIAL = re.compile(r"^(sg13g2_s?df|sg13g2_dl|sg13g2_slgcp|sg13g2_lgcp|RM_)")
# Cells that pass their input through: buffers and the delay cells of hold repair
TRANSPARENT = re.compile(r"^sg13g2_(buf|dlygate)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
ANTENNA = re.compile(r"^sg13g2_antenna")


def fail(message):
    print(f"eco_diff: {message}", file=sys.stderr)
    sys.exit(1)


def base_cell(cell):
    return re.sub(r"_\d+$", "", cell)


def is_register(cell):
    return bool(SEQUENTIAL.match(cell))


# Structural hash of every net: the driving cell's function (drive strength left out), its output pin and the hashes of
# its inputs, with buffers and delay cells seen through. Cones end at register and macro outputs, ports and ties.
def structure_hashes(netlist, outputs, drivers):
    memo = {}
    expanding = set()
    for start in list(drivers):
        if start in memo:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            driver = drivers.get(net)
            if driver is None:
                memo[net] = hash(("undriven", net))
                stack.pop()
                continue
            inst, pin = driver
            if inst == "":
                memo[net] = hash(("port", net))
                stack.pop()
                continue
            cell, pins = netlist.instances[inst]
            if is_register(cell):
                memo[net] = hash(("register", inst, pin))
                stack.pop()
                continue
            if TIE.match(cell):
                memo[net] = hash(("tie", base_cell(cell)))
                stack.pop()
                continue
            inputs = [(p, n) for p, n in eco_netlist.pin_bits(pins) if p not in outputs[cell] and n is not None]
            missing = [n for _, n in inputs if n not in memo]
            if missing:
                # A net whose cone is being walked and that is reached again closes a loop
                if net in expanding:
                    fail(f"combinational loop through net {net}")
                expanding.add(net)
                for n in missing:
                    if n in expanding:
                        fail(f"combinational loop through net {n}")
                    stack.append(n)
                continue
            expanding.discard(net)
            if TRANSPARENT.match(cell):
                memo[net] = memo[inputs[0][1]]
            else:
                memo[net] = hash((base_cell(cell), pin, tuple(sorted((p, memo[n]) for p, n in inputs))))
            stack.pop()
    return memo


def read_libs(paths):
    outputs = eco_netlist.liberty_pins(paths)
    if not outputs:
        fail("no cells in the Liberty files")
    return outputs


def read_def_places(path):
    """Instance places (x, y in database units) and the units per micron, from a DEF's COMPONENTS section."""
    places = {}
    units = None
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            m = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if m:
                places[m.group(1)] = (int(m.group(3)), int(m.group(4)))
    if units is None or not places:
        fail(f"{path} gives no units or no placed components")
    return places, units


def read_chains(path):
    chains = defaultdict(list)
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split()
        chains[int(chain)].append(name)
    return dict(chains)


def tcl(name):
    if "{" in name or "}" in name:
        fail(f"name {name} cannot be quoted for Tcl")
    return "{" + name + "}"


def command_cut(args):
    outputs = read_libs(args.lib)
    old = eco_netlist.read(args.old)
    new = eco_netlist.read(args.new)
    added = [name for name, (cell, _) in new.instances.items() if is_register(cell) and name not in old.instances]
    removed = [name for name, (cell, _) in old.instances.items() if is_register(cell) and name not in new.instances]
    if removed:
        fail(f"the new netlist has no register {removed[0]} (and {len(removed) - 1} more); the cut handles only added ones")
    for name in added:
        if new.instances[name][0].startswith("RM_"):
            fail(f"the new netlist adds the macro {name}, which the cut does not handle")
    renamed = {}
    for index, name in enumerate(added):
        cell, pins = new.instances.pop(name)
        out = [n for p, n in eco_netlist.pin_bits(pins) if (p in outputs[cell]) and n is not None]
        if len(out) != 1:
            fail(f"new register {name} has {len(out)} joined outputs")
        renamed[out[0]] = f"eco_cut_{index}"
    for cell, pins in new.instances.values():
        for pin, net in list(pins.items()):
            if isinstance(net, list):
                pins[pin] = [renamed.get(n, n) for n in net]
            elif net in renamed:
                pins[pin] = renamed[net]
    for index in range(len(added)):
        new.ports.append(("input", f"eco_cut_{index}", None, None))
        old.ports.append(("input", f"eco_cut_{index}", None, None))
    eco_netlist.write(old, args.out_old)
    eco_netlist.write(new, args.out_new)
    with open(args.registers, "w") as out:
        out.write("# Registers that only the new netlist has, written by scripts/eco_diff.py cut\n")
        for index, name in enumerate(added):
            out.write(f"eco_cut_{index} {name}\n")
    print(f"eco_diff: {len(added)} new registers cut to inputs; wrote {args.out_old}, {args.out_new}, {args.registers}")


def read_points(path):
    points = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            name, pin = line.rsplit(":", 1)
            points.append((name, pin))
    return points


def instance_key(netlist, name):
    """The netlist's key of a register named as the equivalence job names it, or None."""
    if name in netlist.instances:
        return name
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    return escaped if escaped in netlist.instances else None


def command_cut_points(args):
    outputs = read_libs(args.lib)
    old = eco_netlist.read(args.old)
    new = eco_netlist.read(args.new)
    points = read_points(args.points)
    if not points:
        fail(f"{args.points} lists no difference to cut")
    for index, (name, pin) in enumerate(points):
        if pin != "data":
            fail(f"difference {name}:{pin} is not a register's data input, which the cut does not handle")
        port = f"{args.prefix}{args.start + index}"
        for netlist, label in ((old, "old"), (new, "new")):
            key = instance_key(netlist, name)
            if key is None or not re.match(r"^sg13g2_s?df", netlist.instances[key][0]):
                fail(f"difference {name}:{pin} is not a flip-flop of the {label} netlist")
            cell, pins = netlist.instances.pop(key)
            out = [n for p, n in eco_netlist.pin_bits(pins) if (p in outputs[cell]) and n is not None]
            if len(out) != 1:
                fail(f"register {name} of the {label} netlist has {len(out)} joined outputs")
            # A buffer from the new input drives the register's output net, which may be an output port
            netlist.instances[f"{port}_buffer"] = [args.buffer, {"A": port, "X": out[0]}]
            netlist.ports.append(("input", port, None, None))
    eco_netlist.write(old, args.out_old)
    eco_netlist.write(new, args.out_new)
    print(f"eco_diff: {len(points)} differing registers cut to inputs {args.prefix}{args.start} onwards; "
          f"wrote {args.out_old}, {args.out_new}")


def command_order(args):
    new = eco_netlist.read(args.new)
    position = {name: index for index, name in enumerate(new.instances)}
    union = []
    for path in args.points:
        for name, pin in read_points(path):
            key = instance_key(new, name)
            if key is None:
                fail(f"difference {name}:{pin} is not an instance of {args.new}")
            if (name, pin) in [(n, p) for n, p, _ in union]:
                fail(f"difference {name}:{pin} was found in two rounds")
            union.append((name, pin, position[key]))
    union.sort(key=lambda item: (item[2], item[1]))
    with open(args.out, "w") as out:
        out.write("".join(f"{name}:{pin}\n" for name, pin, _ in union))
    print(f"eco_diff: {len(union)} differences from {len(args.points)} rounds, in the new netlist's order")


def command_patch(args):
    outputs = read_libs(args.lib)
    new = eco_netlist.read(args.new)
    db = eco_netlist.read(args.db)
    places, units = read_def_places(args.def_file)
    chains = read_chains(args.chains)
    twins = dict(zip(args.scan_twins[0::2], args.scan_twins[1::2]))

    def database_name(name):
        """Names of the equivalence report carry no escapes; the database escapes the brackets of a flat name."""
        if name in db.instances:
            return name
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        return escaped

    changed = []
    for line in open(args.changed):
        line = line.strip()
        if line and not line.startswith("#"):
            name, pin = line.rsplit(":", 1)
            changed.append((database_name(name), pin))
    registers = []
    for line in open(args.registers):
        if line.strip() and not line.startswith("#"):
            registers.append(line.split()[1])

    new_drivers, new_loads = new.drivers_and_loads(outputs)
    db_drivers, db_loads = db.drivers_and_loads(outputs)
    new_hash = structure_hashes(new, outputs, new_drivers)
    db_hash = structure_hashes(db, outputs, db_drivers)

    # Database nets by structure, taking a net that a logic gate, a register, a macro or a port drives, not a buffer
    db_by_hash = {}
    for net, driver in db_drivers.items():
        inst = driver[0]
        if inst and TRANSPARENT.match(db.instances[inst][0]):
            continue
        if inst and TIE.match(db.instances[inst][0]):
            continue
        db_by_hash.setdefault(db_hash[net], net)

    # Input ports enter the database through a port buffer: take the buffer's output
    port_net = {}
    for bit in new.port_bits("input"):
        loads = db_loads.get(bit, [])
        if len(loads) == 1 and TRANSPARENT.match(db.instances[loads[0][0]][0]):
            buffer_inst = loads[0][0]
            port_net[bit] = [n for p, n in eco_netlist.pin_bits(db.instances[buffer_inst][1])
                             if p in outputs[db.instances[buffer_inst][0]]][0]
        else:
            port_net[bit] = bit

    for name, pin in changed:
        if name not in db.instances or name not in new.instances:
            fail(f"changed point {name}:{pin} is not a register of both the database and the new netlist")
    for name in registers:
        if name in db.instances:
            fail(f"new register {name} already exists in the database")

    # Pins whose cones are copied: the changed inputs, and every input of each new register but its clock
    roots = []
    for name, pin in changed:
        roots.append((name, "D" if pin == "data" else pin))
    clock_of = {}
    for name in registers:
        cell, pins = new.instances[name]
        if cell not in twins:
            fail(f"new register {name} is a {cell}, which has no scan twin")
        clock_of[name] = pins.get("CLK")
        for pin, net in pins.items():
            if pin not in outputs[cell] and pin != "CLK":
                roots.append((name, pin))

    # Copy the cones, reusing database nets of equal structure
    copy_gates = {}  # new-netlist gate: database name
    net_map = {}  # new-netlist net: database net name
    created_nets = set()
    ties = []  # (tie cell, load instance, load pin)
    reused = set()

    used_names = set()

    def db_name(new_name, kind):
        """A database name for a copied gate or net: its unit, then fs, then the rest of its name."""
        parts = new_name.replace("\\[", "_").replace("\\]", "_").replace("$", "_").split(".")
        unit = parts[0] if len(parts) > 1 else ""
        rest = "_".join(parts[1:] if unit else parts)
        candidate = f"{unit}.fs{kind}{rest}" if unit else f"fs{kind}{rest}"
        if candidate in db.instances or candidate in db_drivers or candidate in db_loads or candidate in used_names:
            fail(f"name {candidate} is taken in the database")
        used_names.add(candidate)
        return candidate

    def map_net(net):
        """The database net for a net of the new netlist, copying its driver's cone where it has no equal."""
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
                net_map[current] = port_net[current]
                stack.pop()
                continue
            cell, pins = new.instances[inst]
            if TIE.match(cell):
                fail(f"tie net {current} reached as a cone net; ties are handled at their load")
            if is_register(cell):
                if inst not in db.instances:
                    if inst in registers:
                        net_map[current] = db_name(current, "_n")
                        created_nets.add(net_map[current])
                        stack.pop()
                        continue
                    fail(f"register {inst} of the new netlist is not in the database")
                db_pins = dict(eco_netlist.pin_bits(db.instances[inst][1]))
                if db_pins.get(pin) is None:
                    fail(f"database register {inst} has no net on {pin}")
                net_map[current] = db_pins[pin]
                stack.pop()
                continue
            found = db_by_hash.get(new_hash[current])
            if found is not None:
                net_map[current] = found
                reused.add(found)
                stack.pop()
                continue
            if TRANSPARENT.match(cell):
                source = [n for p, n in eco_netlist.pin_bits(pins) if p not in outputs[cell]][0]
                if source not in net_map:
                    stack.append(source)
                    continue
                net_map[current] = net_map[source]
                stack.pop()
                continue
            waiting = [n for p, n in eco_netlist.pin_bits(pins)
                       if p not in outputs[cell] and n is not None and n not in net_map
                       and not TIE.match(new.instances.get(new_drivers.get(n, ("", ""))[0], ["", {}])[0])]
            if waiting:
                stack.extend(waiting)
                continue
            copy_gates[inst] = db_name(inst, "_")
            for p, n in eco_netlist.pin_bits(pins):
                if p in outputs[cell] and n is not None and n not in net_map:
                    net_map[n] = db_name(n, "_n")
                    created_nets.add(net_map[n])
            stack.pop()

    root_nets = {}
    for name, pin in roots:
        pins = dict(eco_netlist.pin_bits(new.instances[name][1]))
        net = pins.get(pin)
        if net is None:
            fail(f"{name}:{pin} is not joined in the new netlist")
        driver = new_drivers.get(net)
        if driver and driver[0] and TIE.match(new.instances[driver[0]][0]):
            root_nets[(name, pin)] = ("tie", new.instances[driver[0]][0])
            continue
        map_net(net)
        root_nets[(name, pin)] = ("net", net_map[net])

    # Ties inside copied gates become a tie cell of their own beside the gate
    gate_pins = {}
    for inst, name in copy_gates.items():
        cell, pins = new.instances[inst]
        joined = {}
        for pin, net in eco_netlist.pin_bits(pins):
            if net is None:
                continue
            driver = new_drivers.get(net)
            if driver and driver[0] and TIE.match(new.instances[driver[0]][0]) and pin not in outputs[cell]:
                joined[pin] = ("tie", new.instances[driver[0]][0])
            else:
                joined[pin] = ("net", net_map[net])
        gate_pins[name] = (cell, joined)

    # New registers: the scan twin of the new netlist's cell
    register_pins = {}
    for name in registers:
        cell, pins = new.instances[name]
        joined = {}
        for pin, net in eco_netlist.pin_bits(pins):
            if pin == "CLK" or net is None:
                continue
            if pin in outputs[cell]:
                if net not in net_map:
                    net_map[net] = db_name(net, "_n")
                    created_nets.add(net_map[net])
                joined[pin] = ("net", net_map[net])
            else:
                joined[pin] = root_nets[(name, pin)]
        register_pins[name] = (twins[cell], joined)

    # Start places: each new cell at the mean of the places of the cells that it joins, in rounds
    def centre(inst):
        x, y = places[inst]
        return float(x), float(y)

    net_members = defaultdict(set)
    for name, (cell, joined) in list(gate_pins.items()) + list(register_pins.items()):
        for pin, (kind, net) in joined.items():
            if kind == "net":
                net_members[net].add(name)
    new_cells = set(gate_pins) | set(register_pins)
    fixed_points = defaultdict(list)
    for net in net_members:
        points = []
        if net in db_drivers and db_drivers[net][0]:
            points.append(centre(db_drivers[net][0]))
        for inst, _ in db_loads.get(net, []):
            if inst in places and inst not in new_cells:
                points.append(centre(inst))
        for member in net_members[net]:
            fixed_points[member].extend(points)
    for name, (cell, joined) in register_pins.items():
        for pin, (kind, net) in joined.items():
            if pin in ("Q", "Q_N"):
                for inst, _ in db_loads.get(net, []):
                    if inst in places:
                        fixed_points[name].append(centre(inst))
    position = {}
    pinned = set()

    def spread_rounds(rounds):
        for _ in range(rounds):
            for cell in sorted(new_cells):
                if cell in pinned:
                    continue
                points = list(fixed_points.get(cell, []))
                for net in cell_nets[cell]:
                    points.extend(position[m] for m in net_members[net] if m != cell and m in position)
                if points:
                    position[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    cell_nets = defaultdict(set)
    for net, members in net_members.items():
        for member in members:
            cell_nets[member].add(net)
    spread_rounds(20)
    unplaced = [cell for cell in new_cells if cell not in position]
    if unplaced:
        fail(f"{len(unplaced)} new cells join no placed cell, such as {unplaced[0]}")

    def distance(inst, point):
        return math.hypot(places[inst][0] - point[0], places[inst][1] - point[1])

    # Clock: the clock leaf of the nearest database register on the same clock net of the new netlist, at most
    # LEAF_SHARE new flip-flops a leaf, and the new flip-flop starts beside that register
    registers_by_clock = defaultdict(list)
    for inst, (cell, pins) in new.instances.items():
        if is_register(cell) and inst in db.instances and "CLK" in pins:
            registers_by_clock[pins["CLK"]].append(inst)
    clock_choice = {}
    leaf_count = defaultdict(int)
    for name in sorted(registers):
        siblings = registers_by_clock.get(clock_of[name], [])
        if not siblings:
            fail(f"no database register shares the clock of {name}; a new clock gate is not handled")
        for best in sorted(siblings, key=lambda s: distance(s, position[name])):
            clock_net = dict(eco_netlist.pin_bits(db.instances[best][1])).get("CLK")
            if clock_net is None:
                fail(f"register {best} has no clock net in the database")
            sinks = len(db_loads.get(clock_net, []))
            if leaf_count[clock_net] < args.leaf_share and sinks + leaf_count[clock_net] < args.max_fanout:
                break
        else:
            fail(f"no clock leaf of {name}'s clock has room for another sink")
        leaf_count[clock_net] += 1
        clock_choice[name] = (best, clock_net)
        position[name] = (float(places[best][0]), float(places[best][1]))
        pinned.add(name)

    # Each copied gate goes beside the register whose input cone it first serves, walking each cone from its root, so
    # that a cone stays together and only its leaf nets run far
    gate_of_net = {}
    for inst, name in copy_gates.items():
        for p, n in eco_netlist.pin_bits(new.instances[inst][1]):
            if p in outputs[new.instances[inst][0]] and n is not None:
                gate_of_net[n] = inst
    home = {}
    for root_name, root_pin in roots:
        anchor = position[root_name] if root_name in position else (float(places[root_name][0]), float(places[root_name][1]))
        net = dict(eco_netlist.pin_bits(new.instances[root_name][1])).get(root_pin)
        queue = [net]
        while queue:
            current = queue.pop()
            inst = gate_of_net.get(current)
            if inst is None or copy_gates[inst] in home:
                continue
            home[copy_gates[inst]] = anchor
            for p, n in eco_netlist.pin_bits(new.instances[inst][1]):
                if p not in outputs[new.instances[inst][0]] and n is not None:
                    queue.append(n)
    for name in gate_pins:
        if name in home:
            position[name] = home[name]
            pinned.add(name)
    spread_rounds(20)

    # Scan: after the nearest flop of a chain of the same clock, never after a synchronizer's first stage, with the
    # new flip-flops of a clock spread evenly over its chains
    chain_of = {}
    for chain, members in chains.items():
        for member in members:
            chain_of[member] = chain
    insert_after = {}
    chain_new = defaultdict(int)
    for name in sorted(registers, key=lambda r: position[r]):
        sibling = clock_choice[name][0]
        if sibling not in chain_of:
            fail(f"register {sibling} is on no scan chain")
        clock = args.chain_clock[chain_of[sibling]]
        clock_chains = sorted(c for c in chains if args.chain_clock[c] == clock)
        count = sum(1 for r in registers if args.chain_clock[chain_of[clock_choice[r][0]]] == clock)
        share = -(-count // len(clock_chains))
        open_chains = [c for c in clock_chains if chain_new[c] < share]
        candidates = [m for c in open_chains for m in chains[c]
                      if not any(re.match(rf"{re.escape(s)}\.stage\\\[0\\\]", m) for s in args.synchronizers)]
        best = min(candidates, key=lambda m: distance(m, position[name]))
        insert_after[name] = best
        chain_new[chain_of[best]] += 1
    new_chains = {c: list(m) for c, m in chains.items()}
    for name in sorted(registers):
        anchor = insert_after[name]
        chain = chain_of[anchor]
        members = new_chains[chain]
        index = members.index(anchor) + 1
        while index < len(members) and members[index] in registers:
            index += 1
        members.insert(index, name)
    scan_edges = []  # (instance, scan input is the Q net of instance)
    for chain, members in new_chains.items():
        for index, member in enumerate(members):
            previous = members[index - 1] if index else None
            successor_changed = member in registers or (previous in registers)
            if successor_changed:
                scan_edges.append((chain, index, member, previous))
        if members[-1] in registers:
            scan_edges.append((chain, len(members), f"scan_out_buffer_{chain}", members[-1]))

    # Load isolation: every database net that new cells read is taken, among the nets of equal structure (its buffer
    # tree, hold buffers included), from the one whose driver lies nearest the new loads of each unit. Where that driver
    # is farther than --isolate-um from them, they reach it through one new buffer beside it, so that a start cell
    # takes one load more at most for each unit and the repair can size and buffer the long new net freely.
    nets_by_hash = defaultdict(list)
    for net, driver in db_drivers.items():
        inst = driver[0]
        if inst and not TIE.match(db.instances[inst][0]) and inst in places:
            nets_by_hash[db_hash[net]].append(net)
    new_nets = created_nets
    groups = defaultdict(list)  # (db net, unit): [(cell, pin)]
    for name, (cell, joined) in list(gate_pins.items()) + list(register_pins.items()):
        for pin, (kind, net) in joined.items():
            if kind != "net" or net in new_nets or pin in outputs.get(cell, ()):
                continue
            unit = name.split(".")[0]
            groups[(net, unit)].append((name, pin))
    isolation = {}  # buffer name: (input net, output net, x, y)
    for index, ((net, unit), loads) in enumerate(sorted(groups.items())):
        cx = sum(position[c][0] for c, _ in loads) / len(loads)
        cy = sum(position[c][1] for c, _ in loads) / len(loads)
        candidates = nets_by_hash.get(db_hash.get(net), []) or [net]
        candidates = [n for n in candidates if db_drivers.get(n, ("", ""))[0] in places] or [net]
        best = min(candidates, key=lambda n: math.hypot(places[db_drivers[n][0]][0] - cx, places[db_drivers[n][0]][1] - cy)
                   if db_drivers.get(n, ("", ""))[0] in places else float("inf"))
        driver = db_drivers.get(best, ("", ""))[0]
        x, y = (float(places[driver][0]), float(places[driver][1])) if driver in places else (cx, cy)
        reused.add(best)
        if math.hypot(x - cx, y - cy) <= args.isolate_um * units:
            # Near loads join the nearest equal net directly
            for cell_name, pin in loads:
                table = gate_pins if cell_name in gate_pins else register_pins
                table[cell_name][1][pin] = ("net", best)
            continue
        buffer_name = f"{unit}.fs_iso_{index}"
        buffer_net = f"{unit}.fs_iso_{index}_n"
        if buffer_name in db.instances or buffer_net in db_drivers or buffer_net in db_loads:
            fail(f"name {buffer_name} is taken in the database")
        isolation[buffer_name] = (best, buffer_net, x, y)
        reused.add(best)
        for cell_name, pin in loads:
            table = gate_pins if cell_name in gate_pins else register_pins
            table[cell_name][1][pin] = ("net", buffer_net)
        position[buffer_name] = (x, y)

    # Gates of the database that the change leaves unloaded, found in rounds
    replaced = {(name, "D" if pin == "data" else pin) for name, pin in changed}
    load_count = defaultdict(int)
    for net, loads in db_loads.items():
        for inst, pin in loads:
            if (inst, pin) in replaced or ANTENNA.match(db.instances[inst][0]):
                continue
            load_count[net] += 1
    for net in reused:
        load_count[net] += 1
    port_bits = set(db.port_bits())
    removed = set()
    frontier = {dict(eco_netlist.pin_bits(db.instances[name][1])).get(pin) for name, pin in replaced}
    while frontier:
        following = set()
        for net in frontier:
            if net is None or net in port_bits or load_count[net] > 0:
                continue
            driver = db_drivers.get(net)
            if not driver or not driver[0]:
                continue
            inst = driver[0]
            cell, pins = db.instances[inst]
            if is_register(cell) or inst in removed:
                continue
            outs = [n for p, n in eco_netlist.pin_bits(pins) if p in outputs[cell] and n is not None]
            if any(load_count[n] > 0 or n in port_bits for n in outs):
                continue
            removed.add(inst)
            for p, n in eco_netlist.pin_bits(pins):
                if p not in outputs[cell] and n is not None:
                    load_count[n] -= 1
                    following.add(n)
        frontier = following
    removed_antennas = set()
    for inst in removed:
        cell, pins = db.instances[inst]
        for p, n in eco_netlist.pin_bits(pins):
            if p in outputs[cell]:
                for load, _ in db_loads.get(n, []):
                    if ANTENNA.match(db.instances[load][0]):
                        removed_antennas.add(load)

    # Write the Tcl script
    out = open(args.out, "w")
    w = out.write
    w("# Functional ECO patch, written by scripts/eco_diff.py from the new synthesized netlist and the database\n")
    w("# Procedures of the stage: eco_inst, eco_net, eco_connect, eco_remove\n")
    for net in sorted(created_nets):
        w(f"eco_net {tcl(net)}\n")
    tie_index = 0
    for name in sorted(gate_pins):
        cell, joined = gate_pins[name]
        x, y = position[name]
        w(f"eco_inst {tcl(name)} {cell} {x / units:.3f} {y / units:.3f}\n")
    for name in sorted(register_pins):
        cell, joined = register_pins[name]
        x, y = position[name]
        w(f"eco_inst {tcl(name)} {cell} {x / units:.3f} {y / units:.3f}\n")
    for name, (source, buffer_net, x, y) in sorted(isolation.items()):
        w(f"eco_net {tcl(buffer_net)}\n")
        w(f"eco_inst {tcl(name)} {args.isolation_buffer} {x / units:.3f} {y / units:.3f}\n")
        w(f"eco_connect {tcl(name)} A {tcl(source)}\n")
        w(f"eco_connect {tcl(name)} X {tcl(buffer_net)}\n")
    for name, (cell, joined) in sorted(gate_pins.items()) + sorted(register_pins.items()):
        for pin, (kind, value) in sorted(joined.items()):
            if kind == "net":
                w(f"eco_connect {tcl(name)} {pin} {tcl(value)}\n")
            else:
                tie_name = f"{name}_fs_tie{tie_index}"
                tie_index += 1
                x, y = position[name]
                w(f"eco_tie {tcl(tie_name)} {value} {x / units:.3f} {y / units:.3f} {tcl(name)} {pin}\n")
    for name, pin in sorted(replaced):
        kind, value = root_nets[(name, pin)]
        if kind == "net":
            w(f"eco_connect {tcl(name)} {pin} {tcl(value)}\n")
        else:
            x, y = places[name]
            w(f"eco_tie {tcl(name + '_fs_tie' + str(tie_index))} {value} {x / units:.3f} {y / units:.3f} {tcl(name)} {pin}\n")
            tie_index += 1
    for name in sorted(registers):
        sibling, clock_net = clock_choice[name]
        w(f"eco_connect {tcl(name)} CLK {tcl(clock_net)}\n")
    for chain, index, member, previous in scan_edges:
        previous_q = dict(eco_netlist.pin_bits(db.instances[previous][1])).get("Q") if previous in db.instances \
            else register_pins[previous][1]["Q"][1]
        if member.startswith("scan_out_buffer_"):
            w(f"eco_connect {tcl(member)} A {tcl(previous_q)}\n")
            continue
        w(f"eco_connect {tcl(member)} SCD {tcl(previous_q)}\n")
        if member in registers:
            anchor_sce = dict(eco_netlist.pin_bits(db.instances[insert_after[member]][1])).get("SCE")
            w(f"eco_connect {tcl(member)} SCE {tcl(anchor_sce)}\n")
    for inst in sorted(removed | removed_antennas):
        w(f"eco_remove {tcl(inst)}\n")
    out.close()

    # New chain order
    with open(args.chains_out, "w") as listing:
        listing.write("# Scan chain order of chios_ofdr after the frame skip ECO, written by scripts/eco_diff.py\n")
        listing.write("# chain position instance (position 0 reads scan_in, the last drives scan_out)\n")
        for chain in sorted(new_chains):
            for position_index, member in enumerate(new_chains[chain]):
                listing.write(f"{chain} {position_index} {member}\n")

    summary = {
        "changed_points": len(changed),
        "registers_added": len(registers),
        "gates_copied": len(gate_pins),
        "ties_added": tie_index,
        "isolation_buffers": len(isolation),
        "nets_created": len(created_nets),
        "nets_reused": len(reused),
        "cells_removed": len(removed) + len(removed_antennas),
        "cells_added": len(gate_pins) + len(register_pins) + tie_index + len(isolation),
        "removed": sorted(removed | removed_antennas),
        "clock": {name: clock_choice[name][1] for name in registers},
        "scan": {name: insert_after[name] for name in registers},
        "chain_lengths": {str(c): len(m) for c, m in sorted(new_chains.items())},
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"eco_diff: {len(changed)} changed points, {len(registers)} new registers, {len(gate_pins)} gates copied, "
          f"{len(reused)} database nets reused, {tie_index} tie cells, {len(isolation)} isolation buffers, {summary['cells_removed']} cells left unloaded; "
          f"wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    sub = parser.add_subparsers(dest="command", required=True)
    cut = sub.add_parser("cut")
    cut.add_argument("--old", required=True)
    cut.add_argument("--new", required=True)
    cut.add_argument("--out-old", required=True)
    cut.add_argument("--out-new", required=True)
    cut.add_argument("--registers", required=True)
    cut.add_argument("--lib", action="append", required=True)
    cut_points = sub.add_parser("cut-points")
    cut_points.add_argument("--old", required=True, help="the old netlist of the job that found the differences")
    cut_points.add_argument("--new", required=True, help="the new netlist of that job")
    cut_points.add_argument("--points", required=True, help="the differences it found, REGISTER:PIN a line")
    cut_points.add_argument("--out-old", required=True)
    cut_points.add_argument("--out-new", required=True)
    cut_points.add_argument("--prefix", default="eco_seen_", help="name of the new inputs, before their number")
    cut_points.add_argument("--start", type=int, default=0, help="number of the first new input")
    cut_points.add_argument("--buffer", default="sg13g2_buf_1", help="cell that drives each removed register's net")
    cut_points.add_argument("--lib", action="append", required=True)
    order = sub.add_parser("order")
    order.add_argument("--new", required=True, help="the new netlist of the first round")
    order.add_argument("--points", nargs="+", required=True, help="the differences of each round")
    order.add_argument("--out", required=True)
    patch = sub.add_parser("patch")
    patch.add_argument("--new", required=True)
    patch.add_argument("--db", required=True)
    patch.add_argument("--def", dest="def_file", required=True)
    patch.add_argument("--chains", required=True)
    patch.add_argument("--chains-out", required=True)
    patch.add_argument("--changed", required=True)
    patch.add_argument("--registers", required=True)
    patch.add_argument("--lib", action="append", required=True)
    patch.add_argument("--scan-twins", nargs="+", required=True)
    patch.add_argument("--chain-clocks", nargs="+", required=True, help="the clock of each chain, in chain order")
    patch.add_argument("--synchronizers", nargs="*", default=[])
    patch.add_argument("--leaf-share", type=int, default=2, help="new flip-flops at most on one clock leaf")
    patch.add_argument("--isolate-um", type=float, default=100.0, help="distance beyond which new loads are isolated")
    patch.add_argument("--isolation-buffer", default="sg13g2_buf_2", help="cell of the buffers that isolate new loads")
    patch.add_argument("--max-fanout", type=int, default=8, help="the library's fanout limit, which binds clock leaves too")
    patch.add_argument("--out", required=True)
    patch.add_argument("--summary", required=True)
    args = parser.parse_args()
    if args.command == "cut":
        command_cut(args)
    elif args.command == "cut-points":
        command_cut_points(args)
    elif args.command == "order":
        command_order(args)
    else:
        args.chain_clock = dict(enumerate(args.chain_clocks))
        command_patch(args)


if __name__ == "__main__":
    main()
