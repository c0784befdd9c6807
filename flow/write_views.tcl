# ----------------------------------------------------------------------------
# write_views.tcl  One hand-off view of the final database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

set view   $::env(KATUN_VIEW)
set design $::env(DESIGN_NAME)
set folder $::env(KATUN_VIEW_DIR)
file mkdir $folder

# Each view is written under a temporary name and renamed once complete, so
# a failed session leaves no file that make would take as built.
proc finish {written target} {
    if {![file exists $written] || [file size $written] == 0} {
        error "write_views: $target was not written"
    }
    file rename -force $written $target
    puts "KATUN view $target"
}

# Liberty of the session's corners only, as the make call gives CORNERS
if {$view in {lib sdc}} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(KATUN_VIEW_ODB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# An unrouted database has nothing to extract. KATUN_VIEW_PARASITICS =
# placement then times it from placement estimates, for early views only.
proc load_parasitics {folder design} {
    if {$::env(KATUN_VIEW_PARASITICS) eq "placement"} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        puts "KATUN views timed from placement estimates, not from extracted parasitics"
        return
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $folder/${design}_$corner.spef
    }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
    set target $folder/$design.lef
    write_abstract_lef -bloat_occupied_layers $target.part
    finish $target.part $target
}

# ----------------------------------------------------------------------------
# Parasitics of one corner
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners get the same
# parasitics. OpenRCX only prints a note when it finds no routing, so the
# file is read back for a net.
if {$view eq "spef"} {
    set corner $::env(CORNERS)
    set target $folder/${design}_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    file delete $target.part
    write_spef $target.part
    if {![file exists $target.part]} {
        error "write_views: extraction gave no parasitics, is $::env(KATUN_VIEW_ODB) routed?"
    }
    set handle [open $target.part]
    set found 0
    while {!$found && [gets $handle line] >= 0} {
        set found [string match {\*D_NET *} $line]
    }
    close $handle
    if {!$found} {
        error "write_views: $target.part holds no net"
    }
    finish $target.part $target
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------
# write_timing_model would add the clock port's driving cell to every arc,
# and the constraints' 5 fF to every output's load index. The functional
# constraints are therefore read with set_driving_cell and set_load ignored.
if {$view eq "lib"} {
    set corner $::env(CORNERS)
    set target $folder/${design}_$corner.lib
    load_parasitics $folder $design

    rename set_driving_cell katun_set_driving_cell
    rename set_load katun_set_load
    proc set_driving_cell {args} {}
    proc set_load {args} {}
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_DIR)/constraints/${design}_func.sdc
    rename set_driving_cell {}
    rename set_load {}
    rename katun_set_driving_cell set_driving_cell
    rename katun_set_load set_load

    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $target.model

    # write_timing_model lumps each output's wire at its driver, so the
    # output tables miss the wire's resistance. They are replaced by the
    # block's own arrival and slew at the pin for each external load, indexed
    # at the pin capacitance plus that load, as a chip timer looks them up.
    unset_timing_derate
    set external_loads {0 2.88 5.76 11.52 23.04 46.08 92.16}

    # OpenSTA keeps a port net's reduced parasitics from the first timing
    # update, so they are read again after each set_load. Every path search
    # in this session warns that core_clk and host_clk have no common period.
    # Arrivals do not depend on it, so the warning is held back.
    suppress_message STA 1010
    foreach load $external_loads {
        set_load $load [all_outputs]
        load_parasitics $folder $design
        foreach port [all_outputs] {
            set name [get_name $port]
            foreach edge {rise fall} {
                set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay max] 0]
                if {$path_end eq ""} {
                    error "write_views: no path to $name ($edge)"
                }
                set clock($name) [get_name [$path_end target_clk]]
                lappend measured($name,cell_$edge) [expr {[$path_end data_arrival_time] * 1e12}]
                lappend measured($name,${edge}_transition) [get_property $port slew_max_$edge]
            }
        }
        puts "write_views: outputs timed at $load fF"
    }
    unsuppress_message STA 1010

    # Output tables of the model
    set handle [open $target.model]
    set model [split [read -nonewline $handle] \n]
    close $handle
    set handle [open $target.part w]
    set pin ""
    set kind ""
    foreach line $model {
        if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
            set direction ""
            set related ""
        } elseif {[regexp {^\s*direction : (\w+);$} $line -> direction]} {
        } elseif {[regexp {^\s*capacitance : ([-\d.]+);$} $line -> capacitance]} {
        } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\) \{$} $line -> kind]} {
            set indexed 0
            if {$direction ne "output"} {
                set kind ""
            } elseif {![info exists clock($pin)] || $clock($pin) ne $related} {
                error "write_views: $pin has an arc from $related that the block does not time"
            }
        } elseif {$kind ne "" && [regexp {^(\s*)index_1\(} $line -> indent]} {
            set index [lmap load $external_loads {format %.5f [expr {$capacitance + $load}]}]
            set line "${indent}index_1(\"[join $index {, }]\");"
            set indexed 1
        } elseif {$kind ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
            if {!$indexed} {
                error "write_views: the $kind table of $pin has no index of its own"
            }
            set values [lmap value $measured($pin,$kind) {format %.5f $value}]
            set line "${indent}values(\"[join $values {,}]\");"
            set kind ""
            incr replaced($pin)
        }
        puts $handle $line
    }
    close $handle
    foreach port [all_outputs] {
        set name [get_name $port]
        if {![info exists replaced($name)] || $replaced($name) != 4} {
            error "write_views: the model has no four output tables of $name"
        }
    }
    file delete $target.model
    puts "KATUN lib $corner: output tables of [llength [all_outputs]] ports from the block at the pin"
    finish $target.part $target
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# Port budgets count from a register near the mean clock arrival, which the
# constraints pick on the built tree at both corners.
if {$view eq "sdc"} {
    set mode $::env(KATUN_VIEW_MODE)
    set target $folder/${design}_$mode.sdc
    load_parasitics $folder $design

    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_DIR)/constraints/${design}_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $target.part
    finish $target.part $target
}
