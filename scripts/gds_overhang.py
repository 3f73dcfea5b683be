#!/usr/bin/env python3
# ============================================================================
# gds_overhang.py : layout shapes past the block's outline
# ============================================================================
# Gives the overhang table of the integration notes: for each edge of the L
# and each drawing layer, how far the GDS reaches past the edge. Shapes of
# the outer rows' cells and the ends of the supply straps sit on the die's
# edge, so some reach out, and the abstract does not show it.
#
# Usage: gds_overhang.py GDS WIDTH HEIGHT
# Exit status 1 if the GDS can't be read or has no top cell.

import os
import re
import sys

import klayout.db as db

KIT_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# Edges as the band of 10 um outside them that is searched, and the depth
# of a shape's reach
OUTSIDE = 10.0


def edges(width, height):
    notch_x, notch_y = width / 2, height / 2
    return {
        "west":        (db.DBox(-OUTSIDE, -OUTSIDE, 0, height + OUTSIDE), lambda box: -box.left),
        "south":       (db.DBox(-OUTSIDE, -OUTSIDE, width + OUTSIDE, 0), lambda box: -box.bottom),
        "east":        (db.DBox(width, -OUTSIDE, width + OUTSIDE, notch_y), lambda box: box.right - width),
        "north":       (db.DBox(-OUTSIDE, height, notch_x, height + OUTSIDE), lambda box: box.top - height),
        "notch_south": (db.DBox(notch_x, notch_y, width + OUTSIDE, height + OUTSIDE),
                        lambda box: box.top - notch_y),
        "notch_west":  (db.DBox(notch_x, notch_y, width + OUTSIDE, height + OUTSIDE),
                        lambda box: box.right - notch_x),
    }


def layer_names():
    """Drawing layer names of the kit, by (layer, datatype)."""
    path = os.path.join(os.environ.get("PDK_ROOT", ""), KIT_PROPERTIES)
    with open(path, encoding="utf-8") as handle:
        pairs = re.findall(r"<name>\s*([^<\s]+)\s*</name>\s*<source>\s*(\d+)/(\d+)", handle.read())
    return {(int(layer), int(datatype)): name.split(".")[0] for name, layer, datatype in pairs}


def main():
    if len(sys.argv) != 4:
        print("usage: gds_overhang.py GDS WIDTH HEIGHT", file=sys.stderr)
        return 2
    layout = db.Layout()
    try:
        layout.read(sys.argv[1])
    except RuntimeError as error:
        print(f"gds_overhang.py: cannot read {sys.argv[1]}: {error}", file=sys.stderr)
        return 1
    if layout.top_cell() is None:
        print(f"gds_overhang.py: {sys.argv[1]} has no single top cell", file=sys.stderr)
        return 1
    top = layout.top_cell()
    try:
        names = layer_names()
    except OSError as error:
        print(f"gds_overhang.py: no layer names: {error}", file=sys.stderr)
        return 1
    width, height = float(sys.argv[2]), float(sys.argv[3])

    print(f"{'edge':12s} {'layer':10s} {'overhang (um)':>14s} {'shapes':>8s}")
    found = 0
    for name, (band, depth_of) in edges(width, height).items():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != 0:
                continue
            region = db.Region(top.begin_shapes_rec_overlapping(index, band.to_itype(layout.dbu)))
            region &= db.Region(band.to_itype(layout.dbu))
            if region.is_empty():
                continue
            depth = depth_of(region.bbox().to_dtype(layout.dbu))
            layer = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
            print(f"{name:12s} {layer:10s} {depth:14.3f} {region.count():8d}")
            found += 1
    print(f"{found} edge and layer pairs reach past the outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
