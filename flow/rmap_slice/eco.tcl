# ==============================================================================
# eco.tcl
# Engineering changes of rmap_slice
# ==============================================================================

# No change yet: the stage loads the routed database and saves it as it is.
