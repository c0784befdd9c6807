# ----------------------------------------------------------------------------
# post_global_place.tcl  Scan stitching and spare cells after placement
# ----------------------------------------------------------------------------

# The egress region guides global placement only. Detailed placement keeps
# every cell outside a group out of its region, which would push the tree's
# and the repairs' buffers out of the egress, so the region is removed here.
set block [ord::get_db_block]
set domain [$block findPowerDomain egress_domain]
if {$domain eq "NULL" && $::env(KATUN_EGRESS_REGION)} {
    utl::error FLW 163 "no egress region at the end of global placement"
}
if {$domain ne "NULL"} {
    set group [$domain getGroup]
    set region [$group getRegion]
    odb::dbPowerDomain_destroy $domain
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Spares come after the chains, so they join none.
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
