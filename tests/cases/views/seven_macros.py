"""Writes a dfa_engine GDS with one of the five fakeram_256x128 instances missing."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("dfa_engine")
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 203.04, 146.88))

# (master, x um, y um, mirrored), one way of bank 1 left out
placements = [
    ("fakeram_256x128", 18.88, 2.16, True),
    ("fakeregfile_64x64", 34.896, 2.16, False),
    ("fakeram_256x128", 60.016, 2.16, True),
    ("fakeram_256x128", 84.048, 2.16, False),
    ("fakeram_256x128", 117.52, 2.16, True),
    ("fakeram7_256x32", 60.016, 86.544, True),
    ("fakeram7_256x32", 117.52, 86.544, True),
]
masters = {}
for name, x, y, mirrored in placements:
    if name not in masters:
        masters[name] = layout.create_cell(name)
    transform = db.DCplxTrans(1.0, 180 if mirrored else 0, mirrored, x, y)
    top.insert(db.DCellInstArray(masters[name].cell_index(), transform))

layout.write(sys.argv[1])
