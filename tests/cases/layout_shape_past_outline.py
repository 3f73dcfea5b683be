# ============================================================================
# layout_shape_past_outline.py : Metal1 rail end past the south edge
# ============================================================================
# Run by scripts/check_layout.py --case on the layout as read. A Metal1 box
# (GDS 8/0) of a 0.44 um rail's width is centred on the die's south edge,
# 10 um long, as the edge rows of release 1.0 drew them, and the check must
# fail on it.

layer = layout.layer(8, 0)
middle = (die.left + die.right) // 2
nanometre = int(round(0.001 / layout.dbu))
top.shapes(layer).insert(kdb.Box(middle, die.bottom - 220 * nanometre,
                                 middle + 10000 * nanometre, die.bottom + 220 * nanometre))
print("Drew a Metal1 rail 0.22 um past the south edge")
