"""Write antenna_case.gds, three gates on long Metal1 wires for the antenna decks.

Gate "high" reaches its driver only through Metal2, so while Metal1 is etched
its wire charges a bare gate (Metal1 ratio 300). Gate "near" is the same with
a ratio of 209, and gate "low" has the long wire with its driver joined on
Metal1. The kit's deck passes all three, the strict copy marks "high" and
"near". Run: python3 tests/cases/gen_antenna_case.py
"""
import os

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def cells(layout):
    # gate 0.2 x 1.0 um with its poly landing, as in a standard cell
    gate = layout.create_cell("gate")
    box(gate, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(gate, layout, GATPOLY, 0.9, -0.3, 1.1, 1.3)
    box(gate, layout, GATPOLY, 0.8, 1.3, 1.2, 1.7)
    box(gate, layout, CONT, 0.92, 1.42, 1.08, 1.58)
    box(gate, layout, METAL1, 0.85, 1.35, 1.15, 1.65)

    # driver diffusion of 1 x 1 um
    driver = layout.create_cell("driver")
    box(driver, layout, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(driver, layout, CONT, 0.42, 0.42, 0.58, 0.58)
    box(driver, layout, METAL1, 0.35, 0.35, 0.65, 0.65)
    return gate, driver


def gate_on_wire(top, layout, gate, driver, y, length, driver_on_metal2):
    top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(0.0, y)))
    box(top, layout, METAL1, 1.15, y + 1.4, 1.15 + length, y + 1.6)
    end = 1.15 + length
    top.insert(db.DCellInstArray(driver.cell_index(), db.DTrans(end + 2.0, y)))
    if driver_on_metal2:
        box(top, layout, VIA1, end - 0.3, y + 1.405, end - 0.11, y + 1.595)
        box(top, layout, VIA1, end + 2.405, y + 0.405, end + 2.595, y + 0.595)
        box(top, layout, METAL2, end - 0.4, y + 0.3, end + 2.7, y + 1.7)
    else:
        box(top, layout, METAL1, end, y + 0.35, end + 2.65, y + 1.6)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("nacre_top")
    gate, driver = cells(layout)
    for name, y, length, driver_on_metal2 in (("high", 0.0, 300.0, True), ("near", 10.0, 209.0, True),
                                              ("low", 20.0, 300.0, False)):
        gate_on_wire(top, layout, gate, driver, y, length, driver_on_metal2)
        top.shapes(layout.layer(63, 0)).insert(db.DText(name, db.DTrans(0.0, y + 0.5)))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_case.gds"), options)


if __name__ == "__main__":
    main()
