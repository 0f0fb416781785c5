# Inputs for compare_gds_layers: writes layers_first.gds, a small chip of two cells
# with vias, routing and fill, and two changed copies of it. layers_metal.gds adds a
# Metal2 wire with a via, drops one Metal3 fill square and moves a Metal1 label, which
# the comparison must list and pass. layers_base.gds also widens the inverter's Activ,
# moves one nand instance by a site and widens a TopMetal1 strap, which must fail.
import os
import sys

import klayout.db as db

ACTIV, GATPOLY, METAL1, VIA1, METAL2, METAL3, TOPMETAL1 = (1, 0), (5, 0), (8, 0), (19, 0), (10, 0), (30, 0), (126, 0)
METAL1_TEXT, METAL3_FILL, ACTIV_FILL = (8, 25), (30, 22), (1, 22)


def chip(variant):
    layout = db.Layout()
    layout.dbu = 0.001

    def draw(cell, layer, left, bottom, right, top):
        cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))

    inverter = layout.create_cell("sg13g2_inv_1")
    draw(inverter, ACTIV, 0.2, 0.3, 1.24 if variant == "base" else 1.2, 1.2)
    draw(inverter, GATPOLY, 0.6, 0.1, 0.8, 3.6)
    draw(inverter, METAL1, 0.2, 0.0, 1.24, 0.3)
    nand = layout.create_cell("sg13g2_nand2_1")
    draw(nand, ACTIV, 0.2, 0.3, 1.7, 1.2)
    draw(nand, GATPOLY, 0.6, 0.1, 0.8, 3.6)
    draw(nand, GATPOLY, 1.1, 0.1, 1.3, 3.6)
    draw(nand, METAL1, 0.2, 0.0, 1.72, 0.3)
    via = layout.create_cell("VIA_Via1_XY")
    draw(via, METAL1, -0.15, -0.15, 0.15, 0.15)
    draw(via, VIA1, -0.095, -0.095, 0.095, 0.095)
    draw(via, METAL2, -0.15, -0.15, 0.15, 0.15)

    top = layout.create_cell("pnie_chip")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(10.0, 10.0)),
                                 db.DVector(2.4, 0), db.DVector(0, 3.78), 4, 2))
    nand_x = 20.48 if variant == "base" else 20.0
    top.insert(db.DCellInstArray(nand.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(nand_x, 17.56))))
    vias = [(10.5, 11.0), (14.1, 11.0), (20.5, 14.0)]
    if variant != "first":
        vias.append((16.5, 11.0))
    for x, y in vias:
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(x, y))))
    draw(top, METAL2, 10.35, 10.85, 14.25, 11.15)
    if variant != "first":
        draw(top, METAL2, 16.35, 10.85, 20.65, 11.15)
    draw(top, METAL3, 5.0, 20.0, 30.0, 20.4)
    draw(top, TOPMETAL1, 0.0, 25.0, 40.0, 27.0 if variant == "base" else 26.64)
    label_x = 10.6 if variant == "first" else 10.8
    top.shapes(layout.layer(*METAL1_TEXT)).insert(db.DText("A", db.DTrans(db.DVector(label_x, 10.5))))
    for index in range(6):
        if variant == "first" or index != 3:
            draw(top, METAL3_FILL, 2.0 + 5.0 * index, 30.0, 4.0 + 5.0 * index, 32.0)
        draw(top, ACTIV_FILL, 2.0 + 5.0 * index, 34.0, 3.0 + 5.0 * index, 35.0)
    return layout


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
for variant in ("first", "metal", "base"):
    chip(variant).write(os.path.join(folder, f"layers_{variant}.gds"))
