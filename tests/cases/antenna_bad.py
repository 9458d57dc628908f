"""A layout that the GDS antenna check (scripts/antenna.mk) must fail: two gates, each on
400 um of Metal1. The first has nothing else on its net; the second has a p+ diode that only
Metal2 joins, so it is unprotected while Metal1 is etched. The kit's deck passes the second.
Writes the GDS named by the first argument, top cell antenna_bad."""
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
def L(n, d=0):
    return layout.layer(n, d)
activ, gatpoly, cont, m1, via1, m2, psd = L(1), L(5), L(6), L(8), L(19), L(10), L(14)
def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))
def transistor(x):
    # gate 0.13 x 1.0 um over Activ, poly out to a contact on field
    box(activ, x - 0.5, 0, x + 0.5, 1.0)
    box(gatpoly, x - 0.065, -0.3, x + 0.065, 1.6)
    box(gatpoly, x - 0.2, 1.3, x + 0.2, 1.7)
    box(cont, x - 0.08, 1.42, x + 0.08, 1.58)
    box(m1, x - 0.15, 1.35, x + 0.15, 1.65)
# (a) a gate on 400 um of Metal1, nothing else on its net
transistor(0)
box(m1, -0.1, 1.35, 0.1, 401.35)
# (b) the same, with a diode (p+ diffusion with a contact) joined only through Metal2
transistor(20)
box(m1, 19.9, 1.35, 20.1, 401.35)
box(via1, 19.91, 400.0, 20.09, 400.18)
box(m2, 19.8, 399.9, 30.2, 400.3)
box(via1, 29.91, 400.0, 30.09, 400.18)
box(m1, 29.8, 399.9, 30.2, 400.3)
box(activ, 29.3, 398.5, 30.7, 399.9)
box(psd, 29.1, 398.3, 30.9, 400.1)
box(cont, 29.92, 399.0, 30.08, 399.16)
box(m1, 29.8, 398.9, 30.2, 400.3)
layout.write(sys.argv[1])
