# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# The global routes stored with the routed database are loaded first: the
# repair takes the parasitics of the nets it changes from them, and without
# them it stops on the first changed net (RSZ-0074). Every net it leaves
# alone keeps the extracted parasitics, read at both corners. A global
# estimate of all nets before the SPEF is refused by the repair (EST-0104).
if {![grt::have_routes]} {
    error "eco: the routed database holds no global routes"
}
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]


source [file join [file dirname [info script]] eco_procs.tcl]
legal_names

eco_summary "routed"
foreach item [clock_slew_violators] {
    puts "KATUN eco clock_slew_before [join $item { }]"
}
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1

# ----------------------------------------------------------------------------
# Round 1: ports, clock leaves, slew, setup and hold
# ----------------------------------------------------------------------------
# Fill is taken out so that new and resized cells find room.
remove_fillers
unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_*]
snapshot
set leaves [dict create]
foreach item [clock_slew_violators] {
    dict set leaves [lindex $item 2] 1
}
lock_cells
global_route -start_incremental
# Every port whose net meets anything but buffers gets a buffer of its own.
# The flow buffers the ports before the scan chains are stitched, so a
# chain's ends can sit on a port net beside logic.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]] &&
            ![string match {HB*} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set port [$bterm getName]
    set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$port_buffers"]
    set inner [odb::dbNet_create $block "port_buffer_net_$port_buffers"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "KATUN eco port_buffer $port [$buffer getName]"
    if {[$bterm getIoType] eq "INPUT"} {
        repeat_far_loads [$inner getName] $port_buffers
    }
    incr port_buffers
}

set index 0
foreach net_name [dict keys $leaves] {
    split_clock_leaf $net_name $index
    incr index
}

# Slew first, since a long scan or data net beyond the limit also slows
# its path. The margins leave room for the difference between the global
# estimates of the changed nets and their detailed routes.
repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 10 -verbose
# The hold buffers are allowed for the hold repair only: as repeaters
# they are too weak (in run 12 the slew repair used one, wire11150, which
# ended over the slew limit).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -verbose
eco_summary "repaired"
unlock_changed_cells
detailed_placement
unlock_cells
check_placement -verbose
free_changed_wires round1
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
write_db $::env(RESULTS_DIR)/6_eco_unrouted.odb
route_with_retry round1
write_db $::env(RESULTS_DIR)/6_eco_round1.odb
