# ----------------------------------------------------------------------------
# views_readback.tcl  Port timing of the block for the Liberty read-back
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

set design $::env(DESIGN_NAME)
set folder $::env(KATUN_VIEW_DIR)
set table  $::env(KATUN_READBACK_TABLE)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KATUN_VIEW_ODB)
read_spef -corner $::env(CORNERS) $folder/${design}_$::env(CORNERS).spef

# The model's arcs leave the input driver to the chip, so the block is timed
# here with set_driving_cell ignored, as when the Liberty view was written.
rename set_driving_cell katun_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $folder/${design}_func.sdc
rename set_driving_cell {}
rename katun_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------
# An input's setup is its data delay to the register, less the capture clock
# delay, plus the register's setup time. Hold is the reverse. An output's
# figures are its latest arrival after the clock edge and its slew at the
# pin, at the constraints' load. A clock port, and a port with no timed path
# (held by case analysis or unused), gets one row without figures.
proc port_rows {ports} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_full_name $source] [get_name $clock]
        }
    }
    set rows {}
    foreach port $ports {
        set name [get_name $port]
        if {[dict exists $clock_ports $name]} {
            lappend rows [list $name clock - [dict get $clock_ports $name] - -]
            continue
        }
        set found 0
        foreach edge {rise fall} {
            if {[get_property $port direction] eq "input"} {
                foreach {check side} {setup max hold min} {
                    # The worst path is taken for each capture clock from
                    # every endpoint, because a reset's paths to both clocks
                    # fall in one path group.
                    set worst {}
                    foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side \
                                          -group_path_count 1000 -endpoint_path_count 1] {
                        if {[$path_end target_clk] eq "NULL"} {
                            continue
                        }
                        set clock [get_name [$path_end target_clk]]
                        if {![dict exists $worst $clock] || [$path_end slack] < [[dict get $worst $clock] slack]} {
                            dict set worst $clock $path_end
                        }
                    }
                    foreach clock [lsort [dict keys $worst]] {
                        set path_end [dict get $worst $clock]
                        set start [get_property [lindex [get_property $path_end points] 0] arrival]
                        set data [expr {[$path_end data_arrival_time] * 1e12 - $start}]
                        set clock_delay [expr {[$path_end target_clk_delay] * 1e12}]
                        set margin [expr {[$path_end margin] * 1e12}]
                        set figure [expr {$check eq "setup" ? $data - $clock_delay + $margin
                                                            : $clock_delay - $data + $margin}]
                        lappend rows [list $name $check $edge $clock $figure]
                        incr found
                    }
                }
            } else {
                set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay max] 0]
                if {$path_end eq ""} {
                    continue
                }
                set clock [get_name [$path_end target_clk]]
                lappend rows [list $name clock_to_output $edge $clock [expr {[$path_end data_arrival_time] * 1e12}]]
                lappend rows [list $name transition $edge $clock [get_property $port slew_max_$edge]]
                incr found
            }
        }
        if {!$found} {
            lappend rows [list $name untimed - - - -]
        }
    }
    return $rows
}

# Every signal port that the patterns name
set ports {}
foreach pattern $::env(KATUN_READBACK_PORTS) {
    set matched 0
    foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] in {input output}} {
            dict set ports [get_name $port] $port
            incr matched
        }
    }
    if {!$matched} {
        error "views_readback: no signal port matches $pattern"
    }
}
set ports [lmap name [lsort -dictionary [dict keys $ports]] {dict get $ports $name}]

# The Liberty view carries no timing derate, so the figures are taken both
# ways. Only the underated ones are held to the view.
set derated [port_rows $ports]
unset_timing_derate
set underated [port_rows $ports]
if {[llength $derated] != [llength $underated]} {
    error "views_readback: [llength $derated] derated and [llength $underated] underated rows"
}

set handle [open $table.part w]
puts $handle [format "# %-18s %-16s %-5s %-9s %10s %10s" port check edge clock block_ps derated_ps]
foreach row $underated other $derated {
    lassign $row name check edge clock figure
    if {$figure eq "-"} {
        puts $handle [format "%-20s %-16s %-5s %-9s %10s %10s" $name $check $edge $clock - -]
    } else {
        puts $handle [format "%-20s %-16s %-5s %-9s %10.3f %10.3f" $name $check $edge $clock $figure [lindex $other 4]]
    }
}
close $handle
file rename -force $table.part $table
puts "KATUN readback [llength $underated] port figures of [llength $ports] ports at $::env(CORNERS) in $table"
