#!/usr/bin/env python3
"""Write a small merged layout and a filled copy of it that breaks each rule of the fill check once."""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--merged", required=True)
parser.add_argument("--filled", required=True)
args = parser.parse_args()


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


# merged layout: a drawn wire, a cell outside the keep-out and one that reaches into it on Metal1
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tsq")
cell = layout.create_cell("sg13g2_buf_1")
cell.shapes(layout.layer(1, 0)).insert(box(0.5, 0.5, 1.5, 3.0))
cell.shapes(layout.layer(8, 0)).insert(box(0.0, 0.0, 2.0, 0.3))
top.shapes(layout.layer(10, 0)).insert(box(10.0, 10.0, 10.2, 40.0))
top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(20.0, 20.0))))
top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(149.0, 49.0))))
layout.write(args.merged)

# fill that is fine, fill in the keep-out below and above Metal4, fill outside the die, two fill
# boxes 0.41 um apart corner to corner, and a moved wire
top.shapes(layout.layer(10, 22)).insert(box(30.0, 10.0, 35.0, 12.0))
top.shapes(layout.layer(10, 22)).insert(box(160.0, 60.0, 165.0, 62.0))
top.shapes(layout.layer(50, 22)).insert(box(170.0, 70.0, 172.0, 75.0))
top.shapes(layout.layer(67, 22)).insert(box(-3.0, 10.0, 2.0, 12.0))
top.shapes(layout.layer(67, 22)).insert(box(40.0, 10.0, 45.0, 12.0))
top.shapes(layout.layer(67, 22)).insert(box(38.68, 8.74, 39.68, 9.74))
top.shapes(layout.layer(10, 0)).insert(box(12.0, 10.0, 12.2, 40.0))
layout.write(args.filled)
