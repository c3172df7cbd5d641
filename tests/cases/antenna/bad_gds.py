"""Write the bad input of make antenna-strict-bad: a GDS with one gate whose only diode is
joined to it through Metal2.

The gate (0.13 x 1.0 um of GatPoly over Activ) takes a contact on its poly, off the Activ,
to a Metal1 strip of 40 x 1 um (a ratio of about 300 against the gate). The strip reaches an
n-diode of 1 x 1 um only through Via1, a Metal2 bridge and Via1 back down to a second Metal1
island. The kit's antenna deck counts the diode at every layer and passes the gate; the
strict deck sees no diode up to Metal1 and must fail it.

Usage: python bad_gds.py OUT.gds   (with the klayout module)
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def box(layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(x1, y1, x2, y2))


# Transistor: Activ 1.0 x 1.0, poly finger 0.13 wide crossing it, extended to a poly pad.
box(ACTIV, 0.0, 0.0, 1.0, 1.0)
box(GATPOLY, 0.435, -0.3, 0.565, 1.8)
box(GATPOLY, 0.3, 1.5, 0.7, 1.9)
box(CONT, 0.42, 1.62, 0.58, 1.78)
# Long Metal1 strip on the gate.
box(METAL1, 0.3, 1.5, 40.3, 2.5)
# Up to Metal2 and back down to a second Metal1 island over the diode.
box(VIA1, 39.6, 1.85, 39.79, 2.04)
box(METAL2, 39.4, 1.7, 45.0, 2.2)
box(VIA1, 44.6, 1.85, 44.79, 2.04)
box(METAL1, 44.4, 1.5, 46.0, 2.5)
# n-diode: Activ without GatPoly or pSD, 1 x 1 um, with a contact to the island.
box(ACTIV, 44.8, 1.5, 45.8, 2.5)
box(CONT, 45.22, 1.92, 45.38, 2.08)

layout.write(sys.argv[1])
