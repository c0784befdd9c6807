# ----------------------------------------------------------------------------
# post_detail_place.tcl  Supply pins of cells added during placement
# ----------------------------------------------------------------------------

# Port buffers and the resizer's buffers come after the floorplan's
# global_connect, so their supply pins are joined before the placement
# checks look at every instance.
global_connect
