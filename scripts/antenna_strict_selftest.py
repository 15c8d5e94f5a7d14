#!/usr/bin/env python3
"""Draw the test layout for scripts/antenna_strict_selftest.sh.

    antenna_strict_selftest.py OUT.gds

Three gates (GatPoly over Activ, 0.065 um^2 each), each joined by a contact
on field poly to a Metal1 strip of 20 um^2, a ratio of about 300 against
the limit of 200:
  A  at y = 0:   nothing else on the net; fails the kit's deck and the
                 strict one
  B  at y = 10:  a diffusion of 1 um^2 joined to the strip on Metal1;
                 passes both
  C  at y = 20:  the same diffusion, joined only through Metal2; the kit's
                 deck passes it, the strict one fails it
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_selftest")
    layers = {key: layout.layer(*key) for key in (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2)}

    def rect(key, x0, y0, x1, y1):
        top.shapes(layers[key]).insert(db.DBox(x0, y0, x1, y1))

    for y, diode in ((0.0, None), (10.0, "metal1"), (20.0, "metal2")):
        rect(ACTIV, 0.0, y, 1.0, y + 0.5)
        rect(GATPOLY, 0.435, y - 0.3, 0.565, y + 1.0)
        rect(GATPOLY, 0.335, y + 1.0, 0.665, y + 1.33)
        rect(CONT, 0.42, y + 1.085, 0.58, y + 1.245)
        rect(METAL1, 0.3, y + 1.065, 100.3, y + 1.265)
        if diode is None:
            continue
        # 1 um^2 of n diffusion with a contact under a Metal1 pad
        rect(ACTIV, 101.0, y + 2.0, 102.0, y + 3.0)
        rect(CONT, 101.42, y + 2.42, 101.58, y + 2.58)
        rect(METAL1, 101.3, y + 2.3, 101.7, y + 2.7)
        if diode == "metal1":
            rect(METAL1, 100.0, y + 1.065, 101.7, y + 2.7)
        else:
            # Via1 on the pad and on the strip's end, joined on Metal2
            rect(VIA1, 101.405, y + 2.405, 101.595, y + 2.595)
            rect(VIA1, 100.005, y + 1.07, 100.195, y + 1.26)
            rect(METAL2, 99.95, y + 1.0, 101.65, y + 2.65)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
