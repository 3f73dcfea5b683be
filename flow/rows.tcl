# ============================================================================
# rows.tcl : rows clear of the bank halos
# ============================================================================
# The kit has no tap or end cap cells, so the rows are only cut around the
# banks. The halo also keeps tie and repair cells off the bank pin edges.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
