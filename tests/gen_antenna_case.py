#!/usr/bin/env python3
# Antenna check cases
# The bad top holds an inverter whose input sees a 2,000 um Metal2 wire, once alone and once with a diode that joins
# only through Metal3, which the kit's deck passes. The good top holds the inverter with a short wire, and the long
# wire with its diode joined on Metal2.

import argparse
import os
import re
import sys

import klayout.db as db

WIRE_WIDTH = 0.2
LONG_WIRE = 2000.0
SHORT_WIRE = 20.0
VIA_SIZE = 0.19
ROW_PITCH = 10.0

# Centres of the Metal1 pins (inverter A, diode A), from the kit's cell layouts
INVERTER_PIN = (0.4675, 1.685)
DIODE_PIN = (0.505, 1.77)
DIODE_X = LONG_WIRE + 5.0


def kit_layers(path, names):
    with open(path) as handle:
        text = handle.read()
    layers = {}
    for name in names:
        found = re.findall(rf"^{name} = get_polygons\((\d+), (\d+)\)$", text, re.M)
        if len(found) != 1:
            sys.exit(f"antenna cases: {path} defines {name} {len(found)} times, expected once")
        layers[name] = tuple(int(number) for number in found[0])
    return layers


def box(centre_x, centre_y, width, height):
    return db.DBox(centre_x - width / 2, centre_y - height / 2, centre_x + width / 2, centre_y + height / 2)


def main():
    parser = argparse.ArgumentParser(description="Antenna check cases")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("antenna cases: PDK_ROOT is not set")
    kit = os.path.join(pdk_root, "ihp-sg13g2")
    layers_file = os.path.join(kit, "libs.tech/klayout/tech/drc/rule_decks/layers_def.drc")
    cells_file = os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

    # Take layer numbers from the kit's DRC layer definitions
    numbers = kit_layers(layers_file, ("via1_drw", "metal2_drw", "via2_drw", "metal3_drw"))
    print("antenna cases: layers " + ", ".join(f"{name} {pair[0]}/{pair[1]}" for name, pair in numbers.items()))

    # Copy the inverter and the diode from the kit's cell library
    library = db.Layout()
    library.read(cells_file)
    layout = db.Layout()
    layout.dbu = library.dbu
    masters = {}
    for name in ("sg13g2_inv_1", "sg13g2_antennanp"):
        if not library.has_cell(name):
            sys.exit(f"antenna cases: {cells_file} has no cell {name}")
        masters[name] = layout.create_cell(name)
        masters[name].copy_tree(library.cell(name))
    via1, metal2, via2, metal3 = (layout.layer(*numbers[name])
                                  for name in ("via1_drw", "metal2_drw", "via2_drw", "metal3_drw"))

    # Inverter whose input climbs through Via1 to a Metal2 wire
    def wired_inverter(name, length):
        cell = layout.create_cell(name)
        cell.insert(db.DCellInstArray(masters["sg13g2_inv_1"].cell_index(), db.DTrans()))
        pin_x, pin_y = INVERTER_PIN
        cell.shapes(via1).insert(box(pin_x, pin_y, VIA_SIZE, VIA_SIZE))
        cell.shapes(metal2).insert(db.DBox(pin_x - 0.1, pin_y - WIRE_WIDTH / 2, pin_x - 0.1 + length, pin_y + WIRE_WIDTH / 2))
        return cell

    def add_diode(cell):
        cell.insert(db.DCellInstArray(masters["sg13g2_antennanp"].cell_index(), db.DTrans(db.DVector(DIODE_X, 0))))
        diode_x, diode_y = DIODE_X + DIODE_PIN[0], DIODE_PIN[1]
        cell.shapes(via1).insert(box(diode_x, diode_y, VIA_SIZE, VIA_SIZE))
        return diode_x, diode_y

    plain = wired_inverter("plain_wire", LONG_WIRE)
    short = wired_inverter("short_wire", SHORT_WIRE)

    # Diode joined to the wire only by a Metal3 bridge
    diode_metal3 = wired_inverter("diode_metal3", LONG_WIRE)
    diode_x, diode_y = add_diode(diode_metal3)
    wire_end = INVERTER_PIN[0] - 0.1 + LONG_WIRE
    wire_y = INVERTER_PIN[1]
    diode_metal3.shapes(metal2).insert(db.DBox(diode_x - 0.2, wire_y - 0.15, diode_x + 0.2, diode_y + 0.15))
    diode_metal3.shapes(via2).insert(box(wire_end - 0.2, wire_y, VIA_SIZE, VIA_SIZE))
    diode_metal3.shapes(via2).insert(box(diode_x, wire_y, VIA_SIZE, VIA_SIZE))
    diode_metal3.shapes(metal3).insert(db.DBox(wire_end - 0.4, wire_y - WIRE_WIDTH / 2, diode_x + 0.2, wire_y + WIRE_WIDTH / 2))

    # Diode joined on Metal2, where the wire is etched
    diode_metal2 = wired_inverter("diode_metal2", LONG_WIRE)
    diode_x, diode_y = add_diode(diode_metal2)
    diode_metal2.shapes(metal2).insert(db.DBox(wire_end - 0.5, wire_y - 0.15, diode_x + 0.2, diode_y + 0.15))

    # Two top cells, one copy a row
    for top_name, children in (("antenna_bad", (plain, diode_metal3)), ("antenna_good", (short, diode_metal2))):
        top = layout.create_cell(top_name)
        for row, child in enumerate(children):
            top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DVector(0, row * ROW_PITCH))))
        print(f"antenna cases: {top_name} holds " + " and ".join(child.name for child in children))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    layout.write(arguments.output)
    print(f"antenna cases: wrote {arguments.output}")


if __name__ == "__main__":
    main()
