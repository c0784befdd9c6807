# ----------------------------------------------------------------------------
# pins.tcl  Port placement by edge from the floorplan plan
# ----------------------------------------------------------------------------

source $::env(KATUN_PLAN)

set block [ord::get_db_block]
lassign $::katun_plan(die) die_x0 die_y0 die_x1 die_y1
set spans $::katun_plan(pins)

# Ports matching a pattern, buses in bit order
proc ports_like {block pattern} {
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp "^${pattern}(\\\[(\[0-9\]+)\\\])?\$" $name -> bit index]} {
            lappend found [list [expr {$index eq "" ? -1 : $index}] $name]
        }
    }
    if {![llength $found]} {
        utl::error FLW 111 "no port matches $pattern"
    }
    set names {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend names [lindex $entry 1]
    }
    return $names
}

# Clock in the middle of its interface
proc with_clock {names clock} {
    set middle [expr {[llength $names] / 2}]
    return [linsert $names $middle $clock]
}

proc place_row {names layer x0 pitch y size} {
    set x $x0
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
            -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

proc place_column {names layer x y0 pitch size} {
    set y $y0
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
            -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

set edge_pitch [dict get $spans edge_pitch]
set west_pitch [dict get $spans west_pitch]

# ----------------------------------------------------------------------------
# North: ingress stream and core_clk
# ----------------------------------------------------------------------------
set ingress [concat [ports_like $block s_axis_tdata] [ports_like $block s_axis_tvalid] \
                    [ports_like $block s_axis_tready]]
set ingress [with_clock $ingress core_clk]
place_row $ingress M5 [lindex [dict get $spans ingress] 0] $edge_pitch $die_y1 {0.024 0.5}

# ----------------------------------------------------------------------------
# South: egress stream and host_clk
# ----------------------------------------------------------------------------
set egress [concat [ports_like $block m_axis_tdata] [ports_like $block m_axis_tvalid] \
                   [ports_like $block m_axis_tready]]
set egress [with_clock $egress host_clk]
place_row $egress M5 [lindex [dict get $spans egress] 0] $edge_pitch $die_y0 {0.024 0.5}

# ----------------------------------------------------------------------------
# West: resets, test controls, memory test and scan
# ----------------------------------------------------------------------------
set west {}
foreach pattern {core_rst_n host_rst_n test_mode scan_en mbist_en mbist_done mbist_fail} {
    lappend west {*}[ports_like $block $pattern]
}
foreach scan_in [ports_like $block scan_in] scan_out [ports_like $block scan_out] {
    lappend west $scan_in $scan_out
}
place_column $west M4 $die_x0 [lindex [dict get $spans west] 0] $west_pitch {0.5 0.024}

# Every port must have a side
set unplaced {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE" && [$bpin getPlacementStatus] ne "UNPLACED"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 112 "ports without a side: $unplaced"
}
