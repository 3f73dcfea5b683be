# ============================================================================
# layout_shape_in_notch.py : Metal3 wire drawn into the notch
# ============================================================================
# Run by scripts/check_layout.py --case on the layout as read, before the
# notch is searched. A 2 um wide Metal3 wire (GDS 30/0) enters the notch
# 10 um across its west edge, and the check must fail on it.

layer = layout.layer(30, 0)
middle = (notch.bottom + notch.top) // 2
micron = int(round(1 / layout.dbu))
top.shapes(layer).insert(kdb.Box(notch.left - 5 * micron, middle - micron,
                                 notch.left + 10 * micron, middle + micron))
print("Drew a Metal3 wire 10 um into the notch")
