#!/usr/bin/env python3
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT = (1, 0), (5, 0), (6, 0)
METAL1, METAL1_PIN, METAL1_TEXT = (8, 0), (8, 2), (8, 25)
VIA1, METAL2, VIA2, METAL3, METAL3_FILL = (19, 0), (10, 0), (29, 0), (30, 0), (30, 22)
VIA3, METAL4, VIA4, METAL5, METAL5_FILL = (49, 0), (50, 0), (66, 0), (67, 0), (67, 22)
TOPMETAL1, TOPMETAL1_TEXT = (126, 0), (126, 25)


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def chip(change):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chip")

    # a gate with its pin, a via stack and a fill cell
    gate = layout.create_cell("gate")
    box(gate, layout, ACTIV, 0.5, 0.5, 2.5, 1.5)
    box(gate, layout, GATPOLY, 1.3, 0.2, 1.7, 1.8)
    box(gate, layout, CONT, 0.7, 0.8, 0.9, 1.0)
    box(gate, layout, METAL1, 0.6, 0.7, 1.0, 3.0)
    box(gate, layout, METAL1_PIN, 0.6, 2.0, 1.0, 3.0)
    gate.shapes(layout.layer(*METAL1_TEXT)).insert(db.DText("A", db.DTrans(0.8, 2.5)))
    via = layout.create_cell("via12")
    box(via, layout, METAL1, -0.1, -0.1, 0.1, 0.1)
    box(via, layout, VIA1, -0.095, -0.095, 0.095, 0.095)
    box(via, layout, METAL2, -0.1, -0.1, 0.1, 0.1)
    fill = layout.create_cell("fill_metal3")
    box(fill, layout, METAL3_FILL, 0.0, 0.0, 2.0, 2.0)

    top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(0, 0), db.DVector(4, 0), db.DVector(0, 5), 4, 3))
    for x in (0.8, 4.8):
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(x, 2.8)))
    for x in (20.0, 24.0):
        top.insert(db.DCellInstArray(fill.cell_index(), db.DTrans(x, 20.0)))
    box(top, layout, METAL2, 0.7, 2.7, 4.9, 2.9)
    box(top, layout, VIA2, 4.8, 2.7, 4.95, 2.85)
    box(top, layout, METAL3, 4.7, 2.6, 5.0, 10.0)
    box(top, layout, VIA3, 4.8, 9.8, 4.95, 9.95)
    box(top, layout, METAL4, 4.7, 9.7, 12.0, 10.0)
    box(top, layout, VIA4, 11.8, 9.8, 11.95, 9.95)
    box(top, layout, METAL5, 11.7, 9.7, 12.0, 30.0)
    box(top, layout, TOPMETAL1, 0.0, 40.0, 30.0, 45.0)
    top.shapes(layout.layer(*TOPMETAL1_TEXT)).insert(db.DText("VDD", db.DTrans(15.0, 42.5)))

    if change == "reference":
        return layout

    # a revision below Metal5: a gate's output rewired on Metal2 to a third via, one more fill cell, a longer
    # Metal4 wire, and an Activ shape in the top cell over a gate's own, which leaves the flat Activ as it was
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(8.8, 2.8)))
    box(top, layout, METAL2, 4.9, 2.7, 8.9, 2.9)
    top.insert(db.DCellInstArray(fill.cell_index(), db.DTrans(28.0, 20.0)))
    box(top, layout, METAL4, 12.0, 9.7, 14.0, 10.0)
    box(top, layout, ACTIV, 4.5, 0.5, 6.5, 1.5)
    if change == "metal5":
        box(top, layout, METAL5, 11.7, 30.0, 12.0, 30.5)
    elif change == "metal5_fill":
        box(top, layout, METAL5_FILL, 20.0, 30.0, 22.0, 32.0)
    elif change == "label":
        for shape in top.shapes(layout.layer(*TOPMETAL1_TEXT)).each():
            shape.text_string = "VDDX"
    elif change != "good":
        sys.exit(f"unknown case {change}")
    return layout


for case, path in zip(sys.argv[1::2], sys.argv[2::2]):
    chip(case).write(path)
