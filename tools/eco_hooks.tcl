# ==============================================================================
# eco_hooks.tcl
# Layout tool's own settings for the ECO repair
# ==============================================================================

# Repair may move cells off crowded rows and touch the clock tree, which the
# frozen 1.0 layout does not allow.
set eco_repair_options [list -skip_cell_moves]
