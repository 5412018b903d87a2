#!/usr/bin/env python3
"""Write a small start layout and a revision of it that changes wiring, a base layer, TopMetal2 and a
cell's place."""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--start", required=True)
parser.add_argument("--eco", required=True)
args = parser.parse_args()


def layout_with(wire, activ, top_metal, cell_x):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tsq")
    cell = layout.create_cell("sg13g2_buf_1")
    cell.shapes(layout.layer(1, 0)).insert(db.DBox(0.5, 0.5, 1.5, 3.0))
    cell.shapes(layout.layer(8, 0)).insert(db.DBox(0.0, 0.0, 2.0, 0.3))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(2.0, 3.78))))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(cell_x, 3.78))))
    top.shapes(layout.layer(10, 0)).insert(db.DPath(wire, 0.2))
    top.shapes(layout.layer(10, 22)).insert(db.DBox(5.0, 10.0, 10.0, 12.0))
    top.shapes(layout.layer(1, 0)).insert(activ)
    top.shapes(layout.layer(134, 0)).insert(top_metal)
    return layout


layout_with([db.DPoint(2.5, 4.0), db.DPoint(12.5, 4.0)], db.DBox(35.0, 15.0, 37.0, 17.0),
            db.DBox(0.0, 0.0, 10.0, 5.0), 30.0).write(args.start)
layout_with([db.DPoint(2.5, 4.0), db.DPoint(20.5, 4.0)], db.DBox(35.0, 15.5, 37.0, 17.0),
            db.DBox(0.0, 0.0, 10.0, 6.0), 31.92).write(args.eco)
