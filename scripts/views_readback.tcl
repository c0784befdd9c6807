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
# figure is its latest arrival after the clock edge, at the constraints' load.
proc port_rows {ports} {
    set rows {}
    foreach name $ports {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            error "views_readback: no port $name"
        }
        foreach edge {rise fall} {
            if {[get_property $port direction] eq "input"} {
                foreach {check side} {setup max hold min} {
                    set path_end [lindex [find_timing_paths -${edge}_from $port -path_delay $side] 0]
                    if {$path_end eq ""} {
                        error "views_readback: no $side path from $name ($edge)"
                    }
                    set start [get_property [lindex [get_property $path_end points] 0] arrival]
                    set data [expr {[$path_end data_arrival_time] * 1e12 - $start}]
                    set clock [expr {[$path_end target_clk_delay] * 1e12}]
                    set margin [expr {[$path_end margin] * 1e12}]
                    set figure [expr {$check eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
                    lappend rows [list $name $check $edge [get_name [$path_end target_clk]] $figure]
                }
            } else {
                set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay max] 0]
                if {$path_end eq ""} {
                    error "views_readback: no path to $name ($edge)"
                }
                set figure [expr {[$path_end data_arrival_time] * 1e12}]
                lappend rows [list $name clock_to_output $edge [get_name [$path_end target_clk]] $figure]
            }
        }
    }
    return $rows
}

# The Liberty view carries no timing derate, so the figures are taken both
# ways. Only the underated ones are held to the view.
set ports $::env(KATUN_READBACK_PORTS)
set derated [port_rows $ports]
unset_timing_derate
set underated [port_rows $ports]

set handle [open $table.part w]
puts $handle [format "# %-18s %-16s %-5s %-9s %10s %10s" port check edge clock block_ps derated_ps]
foreach row $underated other $derated {
    lassign $row name check edge clock figure
    puts $handle [format "%-20s %-16s %-5s %-9s %10.3f %10.3f" $name $check $edge $clock $figure [lindex $other 4]]
}
close $handle
file rename -force $table.part $table
puts "KATUN readback [llength $underated] port figures at $::env(CORNERS) in $table"
