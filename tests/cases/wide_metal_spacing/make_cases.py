#!/usr/bin/env python3
"""Hand-made TopMetal2 layouts for the wide-line spacing check (scripts/wide_metal_spacing.py).

Usage: make_cases.py NAME OUT.gds [NAME OUT.gds ...]. Each case is one top cell 'case' with boxes on
TopMetal2 drawing (134/0), in um:
  rings      two 10 um lines 3 um apart over 1,000 um, as the supply ring had it: 1 marker
  wide_thin  a 10 um line and a 2 um line 3 um apart over 100 um: 1 marker
  in_cell    the rings case with the lines in a placed sub-cell: 1 marker
  spaced     two 10 um lines 5 um apart over 1,000 um: none
  thin       two 5 um lines (not wider than 5 um) 3 um apart over 1,000 um: none
  short      two 10 um lines 3 um apart over 40 um: none
  empty      nothing on TopMetal2, one box on TopMetal1: the rule can't be judged
"""
import sys

import klayout.db as db

BOXES = {
    "rings": [(0, 0, 1000, 10), (0, 13, 1000, 23)],
    "wide_thin": [(0, 0, 100, 10), (0, 13, 100, 15)],
    "spaced": [(0, 0, 1000, 10), (0, 15, 1000, 25)],
    "thin": [(0, 0, 1000, 5), (0, 8, 1000, 13)],
    "short": [(0, 0, 40, 10), (0, 13, 40, 23)],
}


def write(name, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    metal = layout.layer(134, 0)
    to_dbu = lambda box: db.Box(*(round(value / layout.dbu) for value in box))
    if name == "in_cell":
        child = layout.create_cell("ring_pair")
        for box in BOXES["rings"]:
            child.shapes(metal).insert(to_dbu(box))
        top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Vector(50000, 70000))))
    elif name == "empty":
        top.shapes(layout.layer(126, 0)).insert(to_dbu((0, 0, 100, 10)))
    else:
        for box in BOXES[name]:
            top.shapes(metal).insert(to_dbu(box))
    layout.write(path)


def main(arguments):
    if not arguments or len(arguments) % 2:
        print(__doc__)
        return 2
    for name, path in zip(arguments[0::2], arguments[1::2]):
        if name not in BOXES and name not in ("in_cell", "empty"):
            print(f"unknown case {name}")
            return 2
        write(name, path)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
