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

proc eco_summary {label} {
    puts [format "KATUN timing %-13s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
        $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
}

eco_summary "routed"
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1

# ----------------------------------------------------------------------------
# Cells and connections before the repair
# ----------------------------------------------------------------------------
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set pins_before [$net getName] [net_pins $net]
}
set place_before [dict create]
foreach inst [$block getInsts] {
    dict set place_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Fill is taken out so that new and resized cells find room, and every
# other cell is locked so that only those move in legalization.
remove_fillers
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_*]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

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
    incr port_buffers
}

# Slew first, since a long scan or data net beyond the limit also slows
# its path. The margins leave room for the difference between this
# extraction and the sign-off's.
repair_design -verbose
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 10 -verbose
eco_summary "repaired"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# Every net whose pins changed, or whose cells moved or changed master,
# loses its wires and is routed again.
set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $place_before $name] || [dict get $place_before $name] ne $now} {
        dict set moved $name 1
    }
}
# Cells within 1 um of a moved or new cell, in its row and the rows beside
# it, lose their wires too. The router finds no access point on such a pin
# while its old wire stays (DRT-1231, seen in run 12 on a flop beside the
# repair).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [$block getDbUnitsPerMicron]
set spans [dict create]
foreach name [dict keys $moved] {
    set box [[$block findInst $name] getBBox]
    set row [expr {[$box yMin] / $row_height}]
    foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        dict lappend spans $near_row [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
}
set near [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    if {![dict exists $spans $row]} {
        continue
    }
    foreach span [dict get $spans $row] {
        if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
            dict set near [$inst getName] 1
            break
        }
    }
}

set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {[dict exists $moved $inst_name] || [dict exists $near $inst_name]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "KATUN eco moved_or_new_cells [dict size $moved] near_cells [dict size $near] rerouted_nets $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
write_db $::env(RESULTS_DIR)/6_eco_unrouted.odb

# ----------------------------------------------------------------------------
# Route, fill and write
# ----------------------------------------------------------------------------
# The router stops on the first pin that it finds no access point for
# (DRT-1231), even one on a net that the repair left alone, as on
# u_table.entry_slot[1369]_reg/D in run 12. Such a pin's net loses its wire
# and the route is started again. The pins are read from this session's log.
# Each stop costs a quarter of an hour, so the pins of earlier stops, kept
# in the build folder, are freed before the first attempt.
proc free_pins {block pins} {
    set freed 0
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
            continue
        }
        puts "KATUN eco pin_without_access $pin net [[$iterm getNet] getName]"
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr freed
    }
    return $freed
}

set pins_file $::env(REPORTS_DIR)/eco_pins_without_access.txt
if {[file exists $pins_file]} {
    set stream [open $pins_file]
    free_pins $block [split [string trim [read $stream]] "\n"]
    close $stream
}
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set attempt 0
while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 0} message]} {
    incr attempt
    set stream [open $log_file]
    set pins [dict create]
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]] {
        dict set pins $pin 1
    }
    close $stream
    set stream [open $pins_file a]
    puts $stream [join [dict keys $pins] "\n"]
    close $stream
    if {[free_pins $block [dict keys $pins]] == 0 || $attempt > 4} {
        error "eco: detailed route failed ($message)"
    }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco.sdc
