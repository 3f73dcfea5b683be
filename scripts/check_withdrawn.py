#!/usr/bin/env python3
# ============================================================================
# check_withdrawn.py : no withdrawn macro in a netlist or GDS
# ============================================================================
import re
import sys

WITHDRAWN = ["RM_IHPSG13_1P_1024x64_c2_bm_bist"]


def gds_cells(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    return [cell.name for cell in layout.each_cell()]


def netlist_words(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", handle.read())


def main(paths):
    if not paths:
        print("usage: check_withdrawn.py NETLIST_OR_GDS...", file=sys.stderr)
        return 2

    found = 0
    for path in paths:
        if path.lower().endswith((".gds", ".gds2", ".gdsii")):
            names = gds_cells(path)
        else:
            names = netlist_words(path)
        hits = sorted(set(names) & set(WITHDRAWN))
        for name in hits:
            print(f"FAIL {path}: withdrawn macro {name}")
        if not hits:
            print(f"ok   {path}: {len(set(names))} names, no withdrawn macro")
        found += len(hits)

    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
