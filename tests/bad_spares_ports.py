#!/usr/bin/env python3
"""Bad copy of a Release 1.4 final DEF for the spare and port check.

Moves the buffer of aclk 100 um into the core, puts the output of one spare inverter on its island's first tie net,
and loosens one spare flip-flop from FIXED to PLACED.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_spares_ports.py FINAL_DEF BAD_DEF")
    text = open(sys.argv[1]).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    # Move the port buffer of aclk inward
    pattern = re.compile(r"^( *- port_aclk \S+ .*\+ FIXED \( )(\d+) (\d+)( \) \S+ ;)$", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit("bad_spares_ports: no fixed port_aclk in the DEF")
    moved = int(match.group(2)) - 100 * units
    text = text[:match.start()] + f"{match.group(1)}{moved} {match.group(3)}{match.group(4)}" + text[match.end():]
    print(f"bad_spares_ports: moved port_aclk to x {moved / units:.2f} um")

    # Put a spare inverter's output on its island's first tie net
    inverter = re.search(r"^ *- (spare_(\d+)_\d+) sg13g2_inv_1 ", text, re.M)
    if not inverter:
        sys.exit("bad_spares_ports: no spare inverter in the DEF")
    tie = re.compile(r"^( *- spare_%s_tie_0 )" % inverter.group(2), re.M)
    if not tie.search(text):
        sys.exit("bad_spares_ports: no tie net of the inverter's island")
    text = tie.sub(lambda found: f"{found.group(1)}( {inverter.group(1)} Y ) ", text, count=1)
    print(f"bad_spares_ports: joined {inverter.group(1)}/Y to spare_{inverter.group(2)}_tie_0")

    # Loosen one spare flip-flop
    flop = re.compile(r"^( *- spare_\d+_\d+ sg13g2_sdfrbp_1 .*\+ )FIXED( \()", re.M)
    if not flop.search(text):
        sys.exit("bad_spares_ports: no fixed spare flip-flop in the DEF")
    text = flop.sub(r"\1PLACED\2", text, count=1)
    print("bad_spares_ports: loosened one spare flip-flop")

    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
