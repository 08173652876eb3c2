#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_cases.py : V1 end-cap layouts for the own check and the deck
# ------------------------------------------------------------------------------
"""Write good.gds (M2 end caps of 5, 5.5, 6, 7 and 9.5 nm on both sides of a
stacked V1 and V2) and bad.gds (the same with 4 nm on both sides of one cut)."""

import sys

import klayout.db as db


def write(path, caps_nm):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("udc_top")
    for index, cap in enumerate(caps_nm):
        x = 1.0 + index
        y = 1.0
        for layer in (21, 25):
            top.shapes(layout.layer(layer, 0)).insert(db.DBox(x, y, x + 0.018, y + 0.018))
        top.shapes(layout.layer(20, 0)).insert(db.DBox(x - cap / 1000, y, x + 0.018 + cap / 1000, y + 0.018))
        top.shapes(layout.layer(19, 0)).insert(db.DBox(x, y - 0.002, x + 0.018, y + 0.040))
        top.shapes(layout.layer(30, 0)).insert(db.DBox(x, y - 0.005, x + 0.018, y + 0.023))
    layout.write(path)


folder = sys.argv[1] if len(sys.argv) > 1 else "."
write(folder + "/good.gds", [5, 5.5, 6, 7, 9.5])
write(folder + "/bad.gds", [5, 4, 6, 7, 9.5])
