# ----------------------------------------------------------------------------
# eco_round2.tcl  Second session of the ECO stage: judged on extracted routes
# ----------------------------------------------------------------------------
# The first session's routed database is loaded with the parasitics that
# flow/eco_extract.tcl extracted from it. This session writes
# 6_eco_round2.odb; flow/eco_finish.tcl judges it on its own extraction.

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

read_routes $::env(KATUN_ECO_SPEF)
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
    # A data net still over the limit after its driver reached the largest
    # cell is split like a clock leaf: a copy of its driver on the same
    # input net takes the far group of loads.
    set data_index 0
    foreach net_name [slew_nets] {
        split_clock_leaf $net_name $data_index eco_slewbuf
        incr data_index
    }
    eco_summary "round2_sized"
    unlock_cells
    detailed_placement
    check_placement -verbose
    free_changed_wires round2
    global_route -end_incremental
    route_with_retry round2
}
write_db $::env(RESULTS_DIR)/6_eco_round2.odb
