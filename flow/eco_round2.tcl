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
set ::hold_index 0
while {[$block findInst eco_holdbuf_$::hold_index] ne "NULL"} {
    incr ::hold_index
}

read_routes $::env(KATUN_ECO_SPEF)
eco_summary "round1_extracted"

# ----------------------------------------------------------------------------
# Round 2
# ----------------------------------------------------------------------------
# Setup first by threshold-voltage swaps, which need no route. A data pin
# still over the slew limit gets a stronger driver, a clock leaf still over
# the bound is split again, and hold is repaired to its margin; then the
# changed nets are routed again.
# The resizer is not used here: on a routed session it takes the changed
# nets from global routes and stopped on nets whose routes did not reach
# every pin (RSZ-0074).
if {[sta::worst_slack -max -corner slow] < 5.0} {
    swap_vt 5 round1
    eco_summary "round1_swapped"
}

# Sign-off asks for 10 ps of hold at the fast corner. This session's fast
# corner read the sign-off's within 1.1 ps on run 12's ECO database. The
# route of the new buffers moves the old nets' wires, and the last session
# may still swap cells on setup paths, so the margin here is 16 ps. The
# setup guard keeps the slow corner clear of the hold buffers.
set hold_margin 16.0
set setup_guard 10.0

# A data pin within 20 ps of the 320 ps limit counts as over it here: the
# route after this round moves old wires, and in run 21 two pins ended
# 0.6 ps over the limit at the fast corner after it, with no repair left.
set_max_transition 300 [current_design]

set clock_leaves [sta_leaves]
set hold_ends [llength [hold_endpoints $hold_margin]]
puts "KATUN eco round2 hold_endpoints_below_margin $hold_ends"
if {[llength [slew_violators]] > 0 || [llength $clock_leaves] > 0 || $hold_ends > 0} {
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
    # A net with too few loads to split gets repeaters instead.
    set data_index 0
    foreach net_name [slew_nets] {
        if {[llength [[[ord::get_db_block] findNet $net_name] getITerms]] <= 4} {
            repeat_far_loads $net_name $data_index eco_slewrep
        } else {
            split_clock_leaf $net_name $data_index eco_slewbuf
        }
        incr data_index
    }
    set_max_transition 320 [current_design]
    repair_hold_extracted $hold_margin $setup_guard round2
    eco_summary "round2_sized"
    unlock_changed_cells
    detailed_placement
    unlock_cells
    check_placement -verbose
    free_changed_wires round2
    global_route -end_incremental
    route_with_retry round2
}
write_db $::env(RESULTS_DIR)/6_eco_round2.odb
