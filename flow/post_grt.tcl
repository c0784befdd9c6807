# ----------------------------------------------------------------------------
# post_grt.tcl  Setup and hold repair on the global routes
# ----------------------------------------------------------------------------

# The flow's own repair after global routing is skipped, because the stage
# sets the platform's dont-use list again just before it, and that list bars
# the HB delay cells that the tree's hold repair relies on. The same repair
# runs here with them freed.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
estimate_parasitics -global_routing

proc katun_grt_summary {label} {
    puts [format "KATUN timing %-13s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
        $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
}

katun_grt_summary "grt"

# Repair
# The clock nets' routed wire moves the registers' arrivals by a few ps
# against the tree's estimate, and detailed routing moves them again, so
# hold is repaired here to 10 ps instead of the tree's 5 ps.
global_route -start_incremental
repair_design_helper
set ::env(HOLD_SLACK_MARGIN) 10
repair_timing_helper
detailed_placement

# The incremental router keeps a small overflow where the hold buffers land
# rather than stopping the stage. Its regions are reported, and the detailed
# router clears them.
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

katun_grt_summary "grt repaired"
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
