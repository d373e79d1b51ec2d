"""Writes the bad input of the strict antenna check: a GDS with two gates on long Metal1 wires.

Generated input, written by this script when the check's bad case runs; nothing of it is committed.
Cell no_diode: a gate whose 160 um2 of Metal1 (ratio 320 against 200) reaches no diffusion at all.
Cell diode_above: the same gate and wire, whose wire reaches an n+ diffusion only through Via1 and
Metal2, so that while Metal1 is etched the gate has no diode; the kit's own deck counts that diode for
every layer and passes the cell, the strict deck must not.
Usage: antenna_bad_gds.py OUT.gds
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def gate_on_wire(cell, layout):
    # Transistor: Activ 2 x 1 um under a 0.5 um poly finger, gate area 0.5 um2
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.75, -0.4, 1.25, 2.2)
    # Poly contact beyond the Activ, and a Metal1 wire of 400 x 0.4 um from it
    box(cell, layout, CONT, 0.92, 1.72, 1.08, 1.88)
    box(cell, layout, METAL1, 0.8, 1.6, 400.8, 2.0)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")

    bare = layout.create_cell("no_diode")
    gate_on_wire(bare, layout)

    above = layout.create_cell("diode_above")
    gate_on_wire(above, layout)
    # Up through Via1 at the wire's end, along Metal2, and down to a Metal1 pad on an n+ diffusion
    box(above, layout, VIA1, 400.0, 1.7, 400.19, 1.89)
    box(above, layout, METAL2, 399.9, 1.6, 400.6, 6.0)
    box(above, layout, VIA1, 400.2, 5.7, 400.39, 5.89)
    box(above, layout, METAL1, 400.1, 5.0, 401.5, 6.0)
    box(above, layout, CONT, 400.9, 5.2, 401.06, 5.36)
    box(above, layout, ACTIV, 400.6, 4.8, 401.6, 5.8)

    top.insert(db.DCellInstArray(bare.cell_index(), db.DTrans(0.0, 0.0)))
    top.insert(db.DCellInstArray(above.cell_index(), db.DTrans(0.0, 50.0)))
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
