#!/usr/bin/env python3
"""Write a small GDS that breaks three kit rules, for the kit rules check

Drawn from plain rectangles, with no cell of the kit:
- two n-wells 1.4 um apart and joined to nothing, so of different nets
  (NW.b1 wants 1.8 um of p-well between them);
- two TopMetal2 lines 10 um wide and 60 um long, 2 um apart (TM2.bR wants
  5 um beside a line over 5 um wide on a run over 50 um);
- a gate of 0.26 um2 whose poly rises through a contact, Metal1 and Via1
  to a Metal2 plate of 100 um2 with no diode (cumulative ratio about 385,
  against 200).

Usage: bad_layout.py OUT.gds
"""

import sys

import klayout.db as db

TOP = "kit_rules_bad"

LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Via1": (19, 0),
    "NWell": (31, 0),
    "TopMetal2": (134, 0),
}

SHAPES = [
    # n-wells of two nets, 1.4 um apart
    ("NWell", 0.0, 0.0, 3.0, 3.0),
    ("NWell", 4.4, 0.0, 7.4, 3.0),
    # wide TopMetal2 lines, 2 um apart over 60 um
    ("TopMetal2", 20.0, 0.0, 220.0, 10.0),
    ("TopMetal2", 20.0, 12.0, 220.0, 22.0),
    # a gate on a long Metal2 plate
    ("Activ", 40.0, 40.0, 41.0, 42.0),
    ("GatPoly", 40.3, 39.6, 40.43, 43.4),
    ("GatPoly", 40.1, 43.4, 40.63, 43.9),
    ("Cont", 40.29, 43.57, 40.45, 43.73),
    ("Metal1", 40.2, 43.45, 40.55, 43.85),
    ("Via1", 40.28, 43.555, 40.47, 43.745),
    ("Metal2", 40.0, 43.0, 60.0, 48.0),
]


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    for layer, x1, y1, x2, y2 in SHAPES:
        index = layout.layer(*LAYERS[layer])
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
