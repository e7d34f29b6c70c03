"""Tiny layouts for the test of scripts/gds_layers.py, written as GDS files into a build folder.

python3 tests/cases/mask_layouts.py FOLDER

old.gds is the reference: a top kiowa_dbf holding a row of two inverters and Metal2 wires. Each
other file is a copy with one change: metal2.gds a Metal2 wire moved, label.gds the Metal2 pin
label moved, via.gds a via cell placed (Metal1, Via1 and Metal2 only), gatpoly.gds an inverter's
GatPoly shape moved inside its cell, instance.gds an inverter moved inside the row, mirror.gds an
inverter mirrored about its origin, and other_top.gds the reference under another top name."""
import sys

import klayout.db as db

# IHP SG13G2 layer/datatype numbers
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
METAL2_TEXT = (10, 25)
PSD = (14, 0)
VIA1 = (19, 0)
NWELL = (31, 0)
BOUNDARY = (189, 4)


def write(path, top_name="kiowa_dbf", wire_x=0, label_x=0, gate_x=0, second_x=2000, mirror=False, via=False):
    layout = db.Layout()
    layout.dbu = 0.001

    def box(cell, layer, left, bottom, right, top):
        cell.shapes(layout.layer(*layer)).insert(db.Box(left, bottom, right, top))

    inverter = layout.create_cell("inverter")
    box(inverter, BOUNDARY, 0, 0, 1440, 3780)
    box(inverter, NWELL, -310, 1980, 1750, 4090)
    box(inverter, PSD, 0, 1980, 1440, 3780)
    box(inverter, ACTIV, 300, 300, 1140, 1000)
    box(inverter, ACTIV, 300, 2300, 1140, 3300)
    box(inverter, GATPOLY, 620 + gate_x, 150, 820 + gate_x, 3450)
    box(inverter, CONT, 400, 500, 560, 660)
    box(inverter, METAL1, 350, 450, 610, 710)

    row = layout.create_cell("row")
    row.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    if mirror:
        row.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Trans.M0, second_x, 0)))
    else:
        row.insert(db.CellInstArray(inverter.cell_index(), db.Trans(second_x, 0)))

    top = layout.create_cell(top_name)
    top.insert(db.CellInstArray(row.cell_index(), db.Trans(10000, 10000)))
    top.insert(db.CellInstArray(row.cell_index(), db.Trans(db.Trans.M0, 10000, 20000)))
    box(top, METAL2, 5000 + wire_x, 5000, 5200 + wire_x, 30000)
    box(top, METAL2, 8000, 5000, 8200, 30000)
    top.shapes(layout.layer(*METAL2_TEXT)).insert(db.Text("clk", db.Trans(8100 + label_x, 5100)))

    if via:
        cut = layout.create_cell("via1_cut")
        box(cut, METAL1, -150, -100, 150, 100)
        box(cut, VIA1, -95, -95, 95, 95)
        box(cut, METAL2, -100, -150, 100, 150)
        top.insert(db.CellInstArray(cut.cell_index(), db.Trans(8100, 12000)))

    layout.write(path)


folder = sys.argv[1]
write(f"{folder}/old.gds")
write(f"{folder}/metal2.gds", wire_x=480)
write(f"{folder}/label.gds", label_x=-3000)
write(f"{folder}/via.gds", via=True)
write(f"{folder}/gatpoly.gds", gate_x=40)
write(f"{folder}/instance.gds", second_x=2480)
write(f"{folder}/mirror.gds", mirror=True)
write(f"{folder}/other_top.gds", top_name="kiowa_top")
