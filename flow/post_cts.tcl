# ----------------------------------------------------------------------------
# post_cts.tcl  Constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(KATUN_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
