#!/usr/bin/env python3
# Inverter inputs with Metal1 wires for the antenna check

import os
import sys

import klayout.db as db

out = sys.argv[1] if len(sys.argv) > 1 else "build/own_checks"
os.makedirs(out, exist_ok=True)
cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
library = db.Layout()
library.read(cells)

# Name each case by the wire's length in um
# The input's gate area of 0.2418 um2 allows 48.4 um2 of Metal1, and the
# 0.33 um wire reaches that at 146 um.
# A diode joined through Metal2 only is the case that the kit's own deck
# takes as protected.
cases = {
    "antenna_long_wire": (200.0, False),
    "antenna_short_wire": (20.0, False),
    "antenna_diode_above": (200.0, True),
}

for name, (length, diode) in cases.items():
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell(name)
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(library.cell("sg13g2_inv_1"))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))

    # Run the wire west from the input pin
    top.shapes(layout.layer(8, 0)).insert(db.DBox(-length, 1.52, 0.625, 1.85))

    # Join a diode 10 um east by Metal2 over the inverter
    if diode:
        cell = layout.create_cell("sg13g2_antennanp")
        cell.copy_tree(library.cell("sg13g2_antennanp"))
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.DVector(10.0, 0.0).to_itype(layout.dbu))))
        for x in (0.3725, 10.4125):
            top.shapes(layout.layer(19, 0)).insert(db.DBox(x, 1.59, x + 0.19, 1.78))
        top.shapes(layout.layer(10, 0)).insert(db.DBox(0.3675, 1.585, 10.6075, 1.785))
    layout.write(os.path.join(out, name + ".gds"))
    print(f"wrote {name}.gds with a {length:.0f} um wire" + (" and a diode above" if diode else ""))
