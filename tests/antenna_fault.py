"""Two small layouts for the GDS antenna check (make check-antenna-gds), written with KLayout's
Python module: in each, one NMOS gate of 0.2 um2 is joined through Cont, Metal1 to Metal3 and their
vias to a Metal4 plate of 200 um2, a ratio of 1000 against the technology LEF's 200. In
antenna_bad.gds nothing else joins the net; in antenna_good.gds an n+ diode of 1 um2 joins it on
Metal1. The check must fail on the first and pass on the second.

Usage: $PYTHON_EXE tests/antenna_fault.py OUT_DIR
"""
import os
import sys

import klayout.db as kdb

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4 = (
    (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0))


def write(path, with_diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("evb_top")

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(*layer)
        top.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))

    # transistor: Activ 2 x 1 um crossed by a 0.2 um poly line, which runs on to a contacted pad
    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.9, -0.3, 1.1, 1.3)
    box(GATPOLY, 0.7, 1.3, 1.3, 1.9)
    box(CONT, 0.92, 1.52, 1.08, 1.68)
    # the stack from Metal1 up to the Metal4 plate
    box(METAL1, 0.6, 1.4, 1.4, 1.8)
    box(VIA1, 0.9, 1.5, 1.09, 1.69)
    box(METAL2, 0.6, 1.4, 1.4, 1.8)
    box(VIA2, 0.9, 1.5, 1.09, 1.69)
    box(METAL3, 0.6, 1.4, 1.4, 1.8)
    box(VIA3, 0.9, 1.5, 1.09, 1.69)
    box(METAL4, 0.0, 1.4, 20.0, 11.4)
    if with_diode:
        # n+ diffusion of 1 um2 with a contact, joined to the gate's pad on Metal1
        box(ACTIV, 4.0, -2.0, 5.0, -1.0)
        box(CONT, 4.42, -1.58, 4.58, -1.42)
        box(METAL1, 4.3, -1.7, 4.7, 1.8)
        box(METAL1, 1.4, 1.4, 4.7, 1.8)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "antenna_bad.gds"), with_diode=False)
    write(os.path.join(out, "antenna_good.gds"), with_diode=True)


if __name__ == "__main__":
    main()
