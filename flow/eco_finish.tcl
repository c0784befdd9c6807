# ----------------------------------------------------------------------------
# eco_finish.tcl  Last session of the ECO stage: swaps, checks, fill
# ----------------------------------------------------------------------------
# Loads 6_eco_round2.odb with the parasitics that flow/eco_extract.tcl
# extracted from it, fixes what setup still misses by threshold-voltage
# swaps (no route), raises hold still below its margin by threshold-voltage
# steps (no route), checks that every signal net has its wire, fills and
# writes 6_eco.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_round2.odb 6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_procs.tcl]
read_routes $::env(KATUN_ECO_SPEF)
eco_summary "round2_extracted"
# The second route keeps most old wires, which left round 2's worst path
# 10 ps slower than a full reroute gave on run 18's database, so the swaps
# here aim for 10 ps.
if {[sta::worst_slack -max -corner slow] < 10.0} {
    swap_vt 10 round2
    eco_summary "round2_swapped"
}
# Sign-off asks for 10 ps of hold at the fast corner, which this
# session's fast corner read within 1.1 ps on run 12's ECO database; a
# threshold-voltage step keeps every wire, so 12 ps here leaves that
# difference covered. The setup guard is the second session's.
hold_vt_slow 12.0 10.0 finish
if {[llength [slew_violators]] > 0} {
    slew_vt 12.0 finish
    eco_summary "finish_slew_vt"
}
foreach item [clock_slew_violators] {
    puts "KATUN eco clock_slew_after [join $item { }]"
}
puts "KATUN eco finish hold_endpoints_below_10ps [llength [hold_endpoints 10.0]]"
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
