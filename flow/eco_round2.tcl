# ----------------------------------------------------------------------------
# eco_round2.tcl  Second session of the ECO stage: judged on extracted routes
# ----------------------------------------------------------------------------
# The first session's routed database is loaded in a session of its own:
# a second detailed route in the session of the first wrote signal wires
# over the M2 rails and broke the spacing and area rules across the whole
# block (run 13: 43,000 markers in a 20 by 32 um window, against 35 after
# the first route), while the router's own report stayed empty.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_round1.odb 6_final.sdc
set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "eco: the first session's database holds no global routes"
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_procs.tcl]
unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_*]
set index 0
while {[$block findInst eco_clkbuf_$index] ne "NULL"} {
    incr index
}

extract_routes round1
eco_summary "round1_extracted"

# ----------------------------------------------------------------------------
# Round 2
# ----------------------------------------------------------------------------
# Setup first by threshold-voltage swaps, which need no route. A data pin
# still over the slew limit gets a stronger driver, and a clock leaf still
# over the bound is split again; then the changed nets are routed again.
# The resizer is not used here: on a routed session it takes the changed
# nets from global routes and stopped on nets whose routes did not reach
# every pin (RSZ-0074).
if {[sta::worst_slack -max -corner slow] < 5.0} {
    swap_vt 5 round1
    eco_summary "round1_swapped"
}

set clock_leaves [sta_leaves]
if {[llength [slew_violators]] > 0 || [llength $clock_leaves] > 0} {
    snapshot
    lock_cells
    global_route -start_incremental
    for {set pass 0} {$pass < 3 && [llength [slew_violators]] > 0} {incr pass} {
        if {[upsize_slew_drivers] == 0} {
            break
        }
    }
    foreach net_name $clock_leaves {
        split_clock_leaf $net_name $index
        incr index
    }
    eco_summary "round2_sized"
    unlock_cells
    detailed_placement
    check_placement -verbose
    free_changed_wires round2
    global_route -end_incremental
    route_with_retry round2
    extract_routes round2
    eco_summary "round2_extracted"
    if {[sta::worst_slack -max -corner slow] < 3.0} {
        swap_vt 3 round2
        eco_summary "round2_swapped"
    }
}
foreach item [clock_slew_violators] {
    puts "KATUN eco clock_slew_after [join $item { }]"
}
set bare [unrouted_nets]
if {[llength $bare] > 0} {
    error "eco: [llength $bare] signal nets have no wire: [lrange $bare 0 9]"
}
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1


# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco.sdc
