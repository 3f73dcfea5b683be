#!/usr/bin/env python3
# ============================================================================
# views_gds_faults.py : bad GDS for views_abstract.lef
# ============================================================================
# Writes the small L of views_abstract.lef to the GDS file named on the
# command line, with four faults on which the GDS check must fail:
# rx1_dl_tvalid drawn 0.5 um north, out1_dl_tvalid left out, an extra
# labelled pin spare_out, and the second VSS strap's metal 20 um short of its
# pin shape. Everything else matches the abstract.
import sys

import klayout.db as kdb

# Kit GDS numbers: drawing 0, pin 2, text 25; die on prBoundary 189/4
LAYERS = {"Metal2": 10, "Metal3": 30, "TopMetal1": 126}
DRAWING = 0
PIN     = 2
TEXT    = 25
DIE     = (189, 4)

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("grodno_pimc")


def draw(metal, box, label=None, metal_box=None):
    number = LAYERS[metal]
    top.shapes(layout.layer(number, DRAWING)).insert(kdb.DBox(*(metal_box or box)))
    top.shapes(layout.layer(number, PIN)).insert(kdb.DBox(*box))
    if label:
        centre = kdb.DBox(*box).center()
        top.shapes(layout.layer(number, TEXT)).insert(kdb.DText(label, centre.x, centre.y))


# Die
outline = [(0, 0), (200, 0), (200, 60), (100, 60), (100, 120), (0, 120)]
top.shapes(layout.layer(*DIE)).insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in outline]))

# Signal pins
draw("Metal2", (60.86, 0, 61.06, 0.72), "clk")
draw("Metal3", (0, 20.56, 0.72, 20.76), "rx1_dl_tvalid")
draw("Metal2", (40.86, 119.28, 41.06, 120), "ring_in_valid")
draw("Metal2", (140.86, 59.28, 141.06, 60), "rx2_dl_tvalid")
draw("Metal3", (99.28, 80.06, 100, 80.26), "rx2_ul_tvalid")
draw("Metal2", (100.86, 0, 101.06, 0.72), "spare_out")

# Supply straps
draw("TopMetal1", (40, 0, 43.2, 120), "VDD")
draw("TopMetal1", (150, 0, 153.2, 58.36))
draw("TopMetal1", (20, 0, 23.2, 120), "VSS")
draw("TopMetal1", (170, 0, 173.2, 58.36), metal_box=(170, 0, 173.2, 38.36))

layout.write(sys.argv[1])
print(f"Wrote {sys.argv[1]}: views_abstract.lef's block with four pin faults")
