"""Flat gate-level netlists: read, edit and write the structural Verilog of synthesis and layout.

Only what the project's netlists hold is read: one module, port and wire declarations, and cell instances whose pins
are joined by name to nets or port bits. Anything else (an assign, a constant, a second module) stops the reader, so
that a netlist that it cannot follow is never taken in part.
"""

import re
import sys

_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\s*\d+\s*:\s*\d+\s*\]|\S")


def _unescape(name):
    """A Verilog name as the layout database keeps it: an escaped name loses its backslash and has its brackets
    escaped, while a plain bus bit such as s_axi_rdata[3] stays as it is."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def _escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


class NetlistError(Exception):
    pass


class Netlist:
    """One flat module: ports with direction and width, wires, and instances {name: (cell, {pin: net})}."""

    def __init__(self):
        self.top = None
        self.ports = []  # (direction, name, msb, lsb) in declaration order; msb is None for a scalar
        self.wires = {}  # base name: (msb, lsb) or None
        self.instances = {}  # name: [cell, {pin: net}]
        self.header = ""

    # Port bits as net names
    def port_bits(self, direction=None):
        bits = []
        for port_direction, name, msb, lsb in self.ports:
            if direction and port_direction != direction:
                continue
            if msb is None:
                bits.append(name)
            else:
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
        return bits

    def drivers_and_loads(self, output_pins):
        """Map each net to its driver (instance, pin) and its loads [(instance, pin)].

        output_pins gives the output pins of each cell: {cell: set(pins)}."""
        drivers = {}
        loads = {}
        for name, (cell, pins) in self.instances.items():
            outs = output_pins.get(cell)
            if outs is None:
                raise NetlistError(f"cell {cell} of {name} has no pin directions")
            for pin, net in pin_bits(pins):
                if net is None:
                    continue
                if pin in outs or pin.split("[")[0] in outs:
                    if net in drivers:
                        raise NetlistError(f"net {net} has two drivers: {drivers[net]} and {(name, pin)}")
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        for bit in self.port_bits("input"):
            if bit in drivers:
                raise NetlistError(f"input port {bit} is driven by {drivers[bit]}")
            drivers[bit] = ("", bit)
        return drivers, loads


def read(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = _TOKEN.findall(text)
    netlist = Netlist()
    i = 0

    def expect(value):
        nonlocal i
        if tokens[i] != value:
            raise NetlistError(f"{path}: expected {value!r} at token {i}, found {tokens[i]!r}")
        i += 1

    expect("module")
    netlist.top = _unescape(tokens[i])
    i += 1
    expect("(")
    while tokens[i] != ")":
        i += 1
    expect(")")
    expect(";")
    while i < len(tokens):
        word = tokens[i]
        if word == "endmodule":
            i += 1
            break
        if word in ("input", "output", "inout", "wire"):
            i += 1
            msb = lsb = None
            if tokens[i].startswith("["):
                msb, lsb = (int(v) for v in tokens[i][1:-1].split(":"))
                i += 1
            while True:
                name = _unescape(tokens[i])
                i += 1
                if word == "wire":
                    netlist.wires[name] = None if msb is None else (msb, lsb)
                else:
                    netlist.ports.append((word, name, msb, lsb))
                if tokens[i] == ",":
                    i += 1
                    continue
                expect(";")
                break
            continue
        if word in ("assign", "module", "supply0", "supply1", "reg", "parameter"):
            raise NetlistError(f"{path}: '{word}' is not read")
        cell = word
        i += 1
        if tokens[i] == "#":
            raise NetlistError(f"{path}: parameters of {cell} are not read")
        name = _unescape(tokens[i])
        i += 1
        expect("(")
        pins = {}
        while tokens[i] != ")":
            if tokens[i] == ",":
                i += 1
                continue
            expect(".")
            pin = tokens[i]
            i += 1
            expect("(")
            if tokens[i] == ")":
                net = None
            elif tokens[i] == "{":
                # A bus pin joined to a concatenation, most significant bit first
                i += 1
                net = []
                while tokens[i] != "}":
                    if tokens[i] == ",":
                        i += 1
                        continue
                    net.append(_unescape(tokens[i]))
                    i += 1
                i += 1
            else:
                net = _unescape(tokens[i])
                i += 1
            if tokens[i] != ")":
                raise NetlistError(f"{path}: {name}.{pin} is joined to an expression, which is not read")
            expect(")")
            pins[pin] = net
        expect(")")
        expect(";")
        if name in netlist.instances:
            raise NetlistError(f"{path}: instance {name} appears twice")
        netlist.instances[name] = [cell, pins]
    if i != len(tokens):
        raise NetlistError(f"{path}: text after endmodule")
    return netlist


def _net_text(net):
    if net is None:
        return ""
    if isinstance(net, list):
        return "{ " + ", ".join(_escape(n) for n in net) + " }"
    return _escape(net)


def pin_bits(pins):
    """Each pin bit with its net: a bus pin joined to a concatenation gives PIN[i] for each bit."""
    for pin, net in pins.items():
        if isinstance(net, list):
            width = len(net)
            for k, bit in enumerate(net):
                yield f"{pin}[{width - 1 - k}]", bit
        else:
            yield pin, net


def write(netlist, path, header=""):
    out = open(path, "w")
    if header:
        out.write(header)
    names = [name for _, name, _, _ in netlist.ports]
    out.write(f"module {_escape(netlist.top)}({', '.join(_escape(n) for n in names)});\n")
    for direction, name, msb, lsb in netlist.ports:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        out.write(f"  {direction} {width}{_escape(name)};\n")
    port_names = set(names)
    for name, width in netlist.wires.items():
        if name in port_names:
            continue
        text = "" if width is None else f"[{width[0]}:{width[1]}] "
        out.write(f"  wire {text}{_escape(name)};\n")
    for name, (cell, pins) in netlist.instances.items():
        joined = ",\n".join(f"    .{pin}({_net_text(net)})" for pin, net in pins.items())
        out.write(f"  {cell} {_escape(name)} (\n{joined}\n  );\n")
    out.write("endmodule\n")
    out.close()


def liberty_pins(paths):
    """Output pins of each cell of the Liberty files: {cell: set(pins)}; every other pin counts as an input."""
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        for line in open(path):
            stripped = line.strip()
            m = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if m:
                cell = m.group(1)
                outputs.setdefault(cell, set())
                cell_depth = depth
            m = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if m and cell:
                if m.group(1) == "bus" or not (pin and pin in outputs[cell] and m.group(2).startswith(pin + "[")):
                    pin = m.group(2)
            m = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
            if m and cell and pin:
                if m.group(1) == "output":
                    outputs[cell].add(pin)
            depth += line.count("{") - line.count("}")
            if cell_depth is not None and depth <= cell_depth:
                cell = None
                pin = None
                cell_depth = None
    return outputs


if __name__ == "__main__":
    n = read(sys.argv[1])
    print(f"{n.top}: {len(n.ports)} ports, {len(n.wires)} wires, {len(n.instances)} instances")
