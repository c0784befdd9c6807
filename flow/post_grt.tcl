# ----------------------------------------------------------------------------
# post_grt.tcl  Setup and hold repair on the global routes
# ----------------------------------------------------------------------------

# The flow's own repair after global routing is skipped, because the stage
# sets the platform's dont-use list again just before it, and that list bars
# the HB delay cells that the tree's hold repair relies on. The same repair
# runs here with them freed.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_*]
estimate_parasitics -global_routing

proc katun_grt_summary {label} {
    puts [format "KATUN timing %-13s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
        $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
}

katun_grt_summary "grt"

# Repair
# Detailed routing took about 30 ps of setup from the global routes in run
# 10, so setup is repaired to a margin here. Hold keeps the tree's margin.
global_route -start_incremental
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) 15
repair_timing_helper
detailed_placement

global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

katun_grt_summary "grt repaired"
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
