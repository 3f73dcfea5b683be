#!/usr/bin/env python3
# ============================================================================
# check_layout.py : utilization over the L, GDS inside the L
# ============================================================================
# Exit status: 0 pass, 1 a shape in the notch or past the outline, 2 the
# check could not run.
import argparse
import os
import re
import shutil
import subprocess
import sys

FIGURES_TCL = r"""
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
puts "FIGURE block [$block getName]"
puts "FIGURE dbu_per_micron [$block getDbUnitsPerMicron]"
puts "FIGURE die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

set classes {standard fill tap macro}
foreach class $classes {
    set count($class) 0
    set area($class)  0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock]} {
        set class macro
    } elseif {[$master isFiller]} {
        set class fill
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set class tap
    } else {
        set class standard
    }
    incr count($class)
    set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight]}]
}
foreach class $classes {
    puts "FIGURE cells $class $count($class) $area($class)"
}
"""


def fail(message):
    print(f"check_layout ERROR: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Database figures
# ----------------------------------------------------------------------------
def database_figures(database, work):
    openroad = shutil.which("openroad")
    if openroad is None:
        fail("openroad not found")
    script = os.path.join(work, "layout_figures.tcl")
    with open(script, "w", encoding="utf-8") as handle:
        handle.write(FIGURES_TCL)
    result = subprocess.run(
        [openroad, "-no_splash", "-threads", "2", "-exit", script],
        env={**os.environ, "LAYOUT_DB": database},
        capture_output=True, text=True, timeout=1800, check=False)
    with open(os.path.join(work, "layout_figures.log"), "w", encoding="utf-8") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"openroad exited with {result.returncode} reading {database}")

    figures = {"cells": {}}
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields or fields[0] != "FIGURE":
            continue
        if fields[1] == "cells":
            figures["cells"][fields[2]] = (int(fields[3]), float(fields[4]))
        elif fields[1] == "die":
            figures["die"] = [int(value) for value in fields[2:6]]
        elif fields[1] == "dbu_per_micron":
            figures["dbu"] = int(fields[2])
        elif fields[1] == "block":
            figures["block"] = fields[2]
    for key in ("block", "dbu", "die"):
        if key not in figures:
            fail(f"no {key} figure from {database}")
    for key in ("standard", "fill", "tap", "macro"):
        if key not in figures["cells"]:
            fail(f"no {key} cell figure from {database}")
    return figures


# ----------------------------------------------------------------------------
# Shapes in the notch and past the outline
# ----------------------------------------------------------------------------
def layer_names():
    path = os.path.join(os.environ.get("PLATFORM_DIR", ""), "sg13g2.lyp")
    if not os.path.isfile(path):
        return {}
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    pairs = re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text)
    return {source: name for name, source in pairs}


def shapes_outside(gds, top_name, die_um, notch_um, case):
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout Python module is missing (use PYTHON_EXE)")

    layout = kdb.Layout()
    layout.read(gds)
    if not layout.has_cell(top_name):
        fail(f"{gds} has no cell {top_name}")
    top = layout.cell(top_name)
    notch = kdb.DBox(*notch_um).to_itype(layout.dbu)

    # The stream must cover the database's die; how far it reaches past it is
    # the outline check's
    outline = top.dbbox()
    sides = (outline.left, outline.bottom, outline.right, outline.top)
    if outline.empty() or any(abs(side - edge) > 10 for side, edge in zip(sides, die_um)):
        fail(f"{gds} spans {outline}, not the database's die {die_um}")

    # A bad case edits the layout here
    if case:
        print(f"Case: {case}")
        with open(case, encoding="utf-8") as handle:
            exec(handle.read(), {"kdb": kdb, "layout": layout, "top": top, "notch": notch,
                                  "die": kdb.DBox(*die_um).to_itype(layout.dbu)})

    found = []
    names = layer_names()
    window = kdb.Region(notch)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        source = f"{info.layer}/{info.datatype}"
        label = f"{source} ({names[source]})" if source in names else source
        shapes = kdb.Region(top.begin_shapes_rec_touching(index, notch))
        inside = (shapes & window).merged()
        if not inside.is_empty():
            box = inside.bbox().to_dtype(layout.dbu)
            found.append(f"layer {label}: {inside.count()} shapes,"
                         f" {inside.area() * layout.dbu ** 2:.2f} um2 within {box}")
        texts = kdb.Texts(top.begin_shapes_rec_touching(index, notch))
        for text in texts.each():
            point = text.position()
            if notch.left < point.x < notch.right and notch.bottom < point.y < notch.top:
                found.append(f"layer {label}: label '{text.string}'"
                             f" at {point.to_dtype(layout.dbu)}")

    # Past the die's rectangle, each layer's extent against each edge
    die = kdb.DBox(*die_um)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        source = f"{info.layer}/{info.datatype}"
        label = f"{source} ({names[source]})" if source in names else source
        extent = top.dbbox_per_layer(index)
        if extent.empty() or die.contains(extent.p1) and die.contains(extent.p2):
            continue
        reach = {"west": die.left - extent.left, "south": die.bottom - extent.bottom,
                 "east": extent.right - die.right, "north": extent.top - die.top}
        edges = ", ".join(f"{edge} {depth:.3f} um" for edge, depth in reach.items() if depth > 0)
        found.append(f"past the outline, layer {label}: {edges}")
    return len(layout.layer_indexes()), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("gds")
    parser.add_argument("--case", help="Python file that edits the layout before it is checked")
    parser.add_argument("--work", default="build/checks/layout")
    arguments = parser.parse_args()

    for path in (arguments.database, arguments.gds, arguments.case):
        if path and not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(arguments.work, exist_ok=True)

    # ------------------------------------------------------------------------
    # Utilization over the L
    # ------------------------------------------------------------------------
    figures = database_figures(arguments.database, arguments.work)
    um = figures["dbu"]
    x0, y0, x1, y1 = figures["die"]
    width, height = x1 - x0, y1 - y0
    notch_x, notch_y = x0 + width // 2, y0 + height // 2
    box_area = width * height / um ** 2
    l_area = box_area - (x1 - notch_x) * (y1 - notch_y) / um ** 2
    cells = {key: (count, area / um ** 2) for key, (count, area) in figures["cells"].items()}
    free_area = l_area - cells["macro"][1]
    if cells["standard"][0] == 0 or free_area <= 0:
        fail("no standard cells, or no area left in the L beside the macros")
    utilization = 100.0 * cells["standard"][1] / free_area

    print(f"Database:  {arguments.database} ({figures['block']})")
    print(f"GDS:       {arguments.gds}")
    print(f"Notch:     ({notch_x / um:.2f}, {notch_y / um:.2f}) to ({x1 / um:.2f}, {y1 / um:.2f}) um")
    print(f"{'Bounding box':18} {width / um:9.2f} x {height / um:.2f} um {box_area:14.0f} um2")
    print(f"{'L':18} {'':23} {l_area:14.0f} um2")
    rows = (("Macros", "macro"), ("L less the macros", None), ("Standard cells", "standard"),
            ("Fill, excluded", "fill"), ("Taps, excluded", "tap"))
    for label, key in rows:
        if key is None:
            print(f"{label:18} {'':23} {free_area:14.0f} um2")
        else:
            print(f"{label:18} {cells[key][0]:9d} instances {'':3} {cells[key][1]:14.0f} um2")
    print(f"Utilization over the L less the macros: {utilization:.2f}%")

    # ------------------------------------------------------------------------
    # Notch and outline
    # ------------------------------------------------------------------------
    die_um = (x0 / um, y0 / um, x1 / um, y1 / um)
    notch_um = (notch_x / um, notch_y / um, x1 / um, y1 / um)
    layers, found = shapes_outside(arguments.gds, figures["block"], die_um, notch_um, arguments.case)
    if layers == 0:
        fail(f"{arguments.gds} has no layers")
    for line in found:
        if line.startswith("past the outline"):
            print(f"FAIL {line}")
        else:
            print(f"FAIL in the notch, {line}")
    if found:
        print(f"check_layout: {len(found)} layers or labels in the notch or past the outline")
        return 1
    print(f"Notch and outline: no shape in the notch or past the die on any of {layers} layers")
    print("check_layout: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
