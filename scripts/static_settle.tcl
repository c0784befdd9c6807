# ----------------------------------------------------------------------------
# static_settle.tcl  Settling time of the static test inputs
# ----------------------------------------------------------------------------

proc stop {text} {
    puts "static_settle: cannot measure: $text"
    exit 2
}

# Inputs
foreach name {SETTLE_ODB SETTLE_SPEF SETTLE_LIBERTY SETTLE_PORTS SETTLE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach file [concat $::env(SETTLE_ODB) $::env(SETTLE_SPEF) $::env(SETTLE_LIBERTY)] {
    if {![file exists $file]} {
        stop "$file does not exist"
    }
}

foreach library $::env(SETTLE_LIBERTY) {
    read_liberty $library
}
read_db $::env(SETTLE_ODB)
if {[catch {read_spef $::env(SETTLE_SPEF)} message]} {
    stop "SPEF not read: $message"
}

# Every mode holds these pins at a constant, so they are timed here from a
# virtual clock with the constraints' driver and late derate, and no case
# analysis.
create_clock -name settle -period 100
set ports [get_ports $::env(SETTLE_PORTS)]
if {[llength $ports] != [llength $::env(SETTLE_PORTS)]} {
    stop "ports $::env(SETTLE_PORTS) not all found"
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $ports
set_input_delay 0 -clock settle $ports
set_timing_derate -late 1.05

# Builds the timing graph before arrivals are read
report_tns -digits 3

# ----------------------------------------------------------------------------
# Loads of each pin's buffer tree
# ----------------------------------------------------------------------------
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(INV|BUF|HB)} $master]
}

proc tree_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$term getInst]
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend loads "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    return $loads
}

set block [ord::get_db_block]
set rows [list [format "# %-10s %6s %11s %10s  %s" port loads earliest_ps latest_ps latest_load]]
foreach port $::env(SETTLE_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "port $port has no net"
    }
    set loads [tree_loads [$bterm getNet]]
    if {![llength $loads]} {
        stop "port $port reaches no load"
    }
    set first 1e30
    set last -1e30
    set last_load ""
    foreach load $loads {
        set pin [get_pins $load]
        set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        if {abs($late) > 1e6 || abs($early) > 1e6} {
            stop "no arrival at $load"
        }
        if {$late > $last} {
            set last $late
            set last_load $load
        }
        set first [expr {min($first, $early)}]
    }
    lappend rows [format "%-12s %6d %11.1f %10.1f  %s" $port [llength $loads] $first $last $last_load]
}

set handle [open $::env(SETTLE_OUT).part w]
puts $handle [join $rows \n]
close $handle
file rename -force $::env(SETTLE_OUT).part $::env(SETTLE_OUT)
puts [join $rows \n]
