# ----------------------------------------------------------------------------
# post_global_place.tcl  Scan stitching and spare cells after placement
# ----------------------------------------------------------------------------

# Spares come after the chains, so they join none.
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
