# ----------------------------------------------------------------------------
# clock_figures.tcl  Clock arrival at the registers, one corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# Inputs
set table  $::env(KATUN_CLOCKS_TABLE)
set odb    $::env(KATUN_VIEW_ODB)
set sdc    $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_func.sdc
set spef   [expr {[env_var_exists_and_non_empty KATUN_CLOCKS_SPEF] ? $::env(KATUN_CLOCKS_SPEF) : ""}]

# Session checks
if {[llength $::env(CORNERS)] != 1} {
    error "clock_figures: one corner a session, not '$::env(CORNERS)'"
}
foreach file [list $odb $spef $sdc] {
    if {$file ne "" && ![file exists $file]} {
        error "clock_figures: no $file"
    }
}

# Design and parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The flow's Liberty script unsets corner, so it is set only here.
set corner $::env(CORNERS)
if {[sta::find_scene $corner] eq "NULL"} {
    error "clock_figures: corner $corner did not load"
}
read_db $odb
if {$spef ne ""} {
    read_spef -corner $corner $spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    # The database is routed again here, in memory only.
    source $::env(FASTROUTE_TCL)
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
    puts "KATUN clocks timed from the global routes, not from extracted parasitics"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Sinks by clock
# ----------------------------------------------------------------------------
# The arrival at a clock pin is taken midway between its early and late
# arrival under the constraints' derate, as the sign-off takes it. Every
# flop and macro here clocks on the rising edge.
proc midway {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {abs($late) > 1e6 || abs($early) > 1e6} {
        error "clock_figures: no clock arrives at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Count, mean and range of a group
proc spread {label values} {
    if {![llength $values]} {
        error "clock_figures: $label is empty"
    }
    set sorted [lsort -real $values]
    return [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [lindex $sorted 0] [lindex $sorted end]]
}

# Arrival at every sink
# A register on a net named early_clknet_* is clocked early on purpose by
# the flow, so it is listed apart and kept out of its clock's flop figures.
set arrival [dict create]
set flops [dict create]
set macros [dict create]
set early [dict create]
foreach clock {core_clk host_clk} {
    dict set flops $clock {}
    dict set macros $clock {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set time [midway $pin]
        dict set arrival $clock [get_full_name $cell] $time
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            dict lappend macros $clock $time
        } elseif {[string match early_clknet_* [[$iterm getNet] getName]]} {
            dict set early [get_full_name $cell] [list $clock [[$iterm getNet] getName] $time]
        } else {
            dict lappend flops $clock $time
        }
    }
}

set sinks [list "core_clk flops"  [spread "core_clk flops" [dict get $flops core_clk]] \
                "core_clk macros" [spread "core_clk macros" [dict get $macros core_clk]] \
                "host_clk flops"  [spread "host_clk flops" [dict get $flops host_clk]]]
if {[dict size $early]} {
    set times {}
    dict for {name figures} $early {
        lappend times [lindex $figures 2]
    }
    lappend sinks "core_clk flops early on purpose" [spread "early flops" $times]
}
# Means of the flops
set mean(core_clk) [lindex [dict get $sinks "core_clk flops"] 1]
set mean(host_clk) [lindex [dict get $sinks "host_clk flops"] 1]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# A port register captures from an input or launches to an output, and its
# offset is taken from the mean of its clock's flops.
# Scan ports of chains 0 to 14
set core_scan {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set port_groups [list \
    "s_axis (core_clk)"                          core_clk {s_axis_tdata[*] s_axis_tvalid s_axis_tready} \
    "scan_in and scan_out 0 to 14 (core_clk)"    core_clk $core_scan \
    "mbist_done, mbist_fail (core_clk)"          core_clk {mbist_done mbist_fail} \
    "m_axis, scan_in and scan_out 15 (host_clk)" host_clk {m_axis_tdata[*] m_axis_tvalid m_axis_tready \
                                                           scan_in[15] scan_out[15]}]

# Registers in reach of each group's ports
set offsets [dict create]
foreach {label clock names} $port_groups {
    set registers [dict create]
    foreach port [get_ports $names] {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $arrival $clock $name]} {
                dict set registers $name [expr {[dict get $arrival $clock $name] - $mean($clock)}]
            }
        }
    }
    dict set offsets $label [spread $label [dict values $registers]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set rows [list [format "# %-6s %-44s %9s %13s %13s %13s" corner sinks count mean_ps min_ps max_ps]]
dict for {label figures} $sinks {
    lappend rows [format "%-8s %-44s %9d %13.1f %13.1f %13.1f" $corner $label {*}$figures]
}
lappend rows [format "# %-6s %-44s %9s %13s %13s" corner ports registers offset_min_ps offset_max_ps]
dict for {label figures} $offsets {
    lassign $figures count - low high
    lappend rows [format "%-8s %-44s %9d %+13.1f %+13.1f" $corner $label $count $low $high]
}

if {[dict size $early]} {
    lappend rows [format "# %-6s %-44s %-36s %13s" corner "registers early on purpose" net arrival_ps]
    dict for {name figures} $early {
        lassign $figures clock net time
        lappend rows [format "%-8s %-44s %-36s %13.1f" $corner $name $net $time]
    }
}

set handle [open $table.part w]
puts $handle [join $rows \n]
close $handle
file rename -force $table.part $table
foreach row $rows {
    puts "KATUN clocks $row"
}
