#!/usr/bin/env python3
"""Remove output ports from the top module of a flat netlist."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.compile(r"\bmodule\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.S)
    for match in header.finditer(text):
        if match.group(1).strip() == top:
            break
    else:
        raise ValueError(f"no module {top}")

    # Drop the names from the port list
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    new_header = f"module {top} ({', '.join(kept)});"

    # Keep each removed output as an inner wire, so that its drivers stay connected
    body_start = match.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        output = re.compile(r"^\s*output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        found = output.findall(body)
        if len(found) != 1:
            raise ValueError(f"port {port} is not declared once as an output in {top}")
        replacement = "" if wire.search(body) else f" wire {found[0]}{port};\n"
        body = output.sub(replacement, body)
    return text[:match.start()] + new_header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    try:
        text = remove_ports(text, arguments.top, arguments.port)
    except ValueError as error:
        print(f"remove_ports: {arguments.netlist}: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"remove_ports: wrote {arguments.output} without {', '.join(arguments.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
