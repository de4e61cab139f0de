"""Test layouts for the strict antenna check (antenna_gds.py).

Each is one gate, 0.15 um2 of GatPoly over Activ, whose poly pad is joined by Cont, Metal1 and Via1
to a Metal2 line 0.3 um wide, of 60 um2 (a ratio of 400 at Metal2 against the kit's 200) unless the
case gives another length:

    no_diode      nothing else on the net: the check must fail (Ant.b_Metal2 and above)
    diode_metal1  a diffusion of 1 um2 joined to the gate's Metal1: the check must pass
    diode_metal3  the same diffusion joined only through Metal3: the check must fail, since the
                  Metal2 line is charged before Metal3 joins the diode (the kit's own deck passes it)
    ratio_210     no diode, a line of 104 um (a ratio of 210): the check must pass with it standing
    ratio_230     no diode, a line of 114 um (a ratio of 230): the check must fail

    antenna_cases.py OUT_DIR     writes OUT_DIR/CASE.gds, top cell antenna_case
"""

import os
import sys

import klayout.db as db

# the kit's layer numbers (drawing datatype 0)
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = 1, 5, 6, 8, 19, 10, 29, 30


def case(path, diode, length=200.0):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))

    # the gate: poly across the diffusion, 0.15 x 1.0 um over it, with a pad above
    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.925, -0.3, 1.075, 1.5)
    box(GATPOLY, 0.7, 1.5, 1.3, 2.1)
    box(CONT, 0.92, 1.72, 1.08, 1.88)
    box(METAL1, 0.7, 1.5, 1.3, 2.1)
    # Via1 up to a Metal2 line 0.3 um wide
    box(VIA1, 0.905, 1.705, 1.095, 1.895)
    box(METAL2, 0.7, 1.65, 0.7 + length, 1.95)

    if diode:
        # a diffusion of 1 um2 with its contact and Metal1, 10 um below the gate
        box(ACTIV, 10.0, -10.0, 11.0, -9.0)
        box(CONT, 10.42, -9.58, 10.58, -9.42)
        box(METAL1, 10.2, -9.8, 10.8, -9.2)
    if diode == "metal1":
        # Metal1 from the gate's pad down to the diode
        box(METAL1, 1.0, 1.5, 1.3, 2.1)
        box(METAL1, 1.0, 1.7, 10.8, 2.0)
        box(METAL1, 10.5, -9.8, 10.8, 2.0)
    elif diode == "metal3":
        # the diode's Metal1 and a Metal2 pad up to Metal3, which lands on the Metal2 line
        box(VIA1, 10.405, -9.595, 10.595, -9.405)
        box(METAL2, 10.2, -9.8, 10.8, -9.2)
        box(VIA2, 10.405, -9.595, 10.595, -9.405)
        box(METAL3, 10.2, -9.8, 10.8, 1.95)
        box(VIA2, 10.405, 1.705, 10.595, 1.895)
    layout.write(path)


def main(arguments):
    if len(arguments) != 1:
        print("usage: antenna_cases.py OUT_DIR")
        sys.exit(2)
    out = arguments[0]
    os.makedirs(out, exist_ok=True)
    for name, diode, length in (("no_diode", None, 200.0), ("diode_metal1", "metal1", 200.0),
                                ("diode_metal3", "metal3", 200.0), ("ratio_210", None, 104.0),
                                ("ratio_230", None, 114.0)):
        case(os.path.join(out, f"{name}.gds"), diode, length)
        print(f"antenna_cases: {out}/{name}.gds")


if __name__ == "__main__":
    main(sys.argv[1:])
