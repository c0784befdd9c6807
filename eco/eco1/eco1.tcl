# ----------------------------------------------------------------------------
# eco1.tcl  Drain before the memory test, on spare cells
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# The start database is release 1.2's ECO database, named by
# KATUN_ECO1_START with its SDC beside it. load_design reads from the
# results folder, so the path is made relative to it.
proc relative_path {base target} {
    set from [file split [file normalize $base]]
    set to [file split [file normalize $target]]
    set common 0
    while {$common < [llength $from] && [lindex $from $common] eq [lindex $to $common]} {
        incr common
    }
    set parts [lrepeat [expr {[llength $from] - $common}] ..]
    return [file join {*}$parts {*}[lrange $to $common end]]
}
set start_odb [relative_path $::env(RESULTS_DIR) $::env(KATUN_ECO1_START)]
load_design $start_odb [file rootname $start_odb].sdc
set start_time [clock seconds]

# A list of pins without access left by an earlier run in this build
# folder would free more nets than a clean build does.
file delete $::env(REPORTS_DIR)/eco_pins_without_access.txt
set eco1_dir [file dirname [info script]]
source [file join $eco1_dir .. .. flow eco_procs.tcl]

# The routes stored with the database seed the incremental global route,
# which then routes only the nets whose pins change.
if {![grt::have_routes]} {
    error "eco1: the start database holds no global routes"
}
global_route -start_incremental

source [file join $eco1_dir eco1_edit.tcl]

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------
set freed 0
foreach name [dict keys $::eco1_touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
    }
}
puts "KATUN eco1 freed_wires $freed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt
write_db $::env(RESULTS_DIR)/6_eco1_unrouted.odb

# Every other routed net is held as fixed for the detailed route, which
# otherwise redrew the pin tapers of 131 unchanged nets in the first run,
# most of them clock nets with their nondefault rule.
set held {}
foreach net [$block getNets] {
    if {[dict exists $::eco1_touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    if {[$net getWireType] eq "ROUTED"} {
        $net setWireType FIXED
        lappend held $net
    }
}
puts "KATUN eco1 nets_held_fixed [llength $held]"
route_with_retry eco1
foreach net $held {
    $net setWireType ROUTED
}

set bare [unrouted_nets]
if {[llength $bare]} {
    eco1_fail "[llength $bare] nets without a route: [lrange $bare 0 4]"
}
# The spare view leaves out the spares that the ECO took.
set stream [open $::env(RESULTS_DIR)/eco1_spares_used.txt w]
foreach name [lsort [dict keys $::eco1_taken]] {
    puts $stream $name
}
close $stream

puts "KATUN eco1 done in [expr {[clock seconds] - $start_time}] s"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
