# Deliberately wrong input for check_pad_labels: writes the GDS of a pad ring in which
# bist_fail and bist_done are swapped, the bond pad of irq has no label, the east VDD is
# labelled on Metal5, adc_valid's bond pad stands 10 um off the west line and one label
# lies off every bond pad.
import sys

import klayout.db as db

SOUTH = "VDD VSS bist_done bist_fail bist_start test_mode scan_en IOVDD rst_n clk IOVSS spi_sclk spi_cs_n " \
        "spi_mosi spi_miso - VDD VSS"
EAST = "IOVDD dec_csi[0] dec_csi[1] dec_data[0] dec_data[1] dec_data[2] IOVSS dec_data[3] dec_data[4] VSS " \
       "dec_clk VDD dec_valid dec_sof IOVDD dec_data[5] dec_data[6] dec_data[7] IOVSS dec_data[8] dec_data[9]"
WEST = "IOVDD adc_data[9] adc_data[8] adc_data[7] adc_data[6] adc_data[5] VDD adc_valid adc_clk VSS " \
       "adc_data[4] adc_data[3] adc_data[2] adc_data[1] adc_data[0] IOVSS"

pads = [(name, 644 + 90 * index, 105) for index, name in enumerate(SOUTH.split())]
pads += [(name, 2712, 375 + 90 * index) for index, name in enumerate(EAST.split())]
pads += [("VSS", 2158, 2712), ("VDD", 2068, 2712), ("VSS", 749, 2712), ("VDD", 659, 2712)]
pads += [(name, 115 if name == "adc_valid" else 105, 2442 - 90 * index) for index, name in enumerate(WEST.split())]

layout = db.Layout()
layout.dbu = 0.001
bond = layout.create_cell("bondpad_70x70")
for metal in (67, 134):
    bond.shapes(layout.layer(metal, 0)).insert(db.DBox(-35, -35, 35, 35))

top = layout.create_cell("pnie_chip")
top.shapes(layout.layer(189, 0)).insert(db.DBox(0, 0, 2817, 2817))
for name, x, y in pads:
    top.insert(db.DCellInstArray(bond.cell_index(), db.DTrans(db.DVector(x, y))))
    if name == "-":
        continue
    supply = name in ("VDD", "VSS", "IOVDD", "IOVSS") and (name, x) != ("VDD", 2712)
    layer = layout.layer(134, 25) if supply else layout.layer(67, 25)
    top.shapes(layer).insert(db.DText(name, db.DTrans(db.DVector(x, y))))
top.shapes(layout.layer(67, 25)).insert(db.DText("spare", db.DTrans(db.DVector(1408, 1408))))

layout.write(sys.argv[1])
