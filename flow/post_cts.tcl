# ----------------------------------------------------------------------------
# post_cts.tcl  Constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(KATUN_FLOW_SDC)

# Double spacing below the clock gates
# The tree builder gives the root of every gated subtree a rule of its own
# (546 nets under 266 rules). On a cut of the globally routed design the
# detailed router's first pass took 7 min without them against 29 min with
# them, so only the trunks of the two clock ports keep theirs.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    if {[regexp {(core|host)_clk} [$net getName]]} {
        continue
    }
    $net setNonDefaultRule NULL
    incr cleared
}
puts "KATUN clock rule cleared on $cleared nets"
estimate_parasitics -placement

# Hold endpoints by kind
proc hold_census {label margin} {
    set below [dict create scan 0 macro 0 other 0]
    set failing [dict create scan 0 macro 0 other 0]
    set worst [dict create scan 0.0 macro 0.0 other 0.0]
    foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path_end endpoint]
        set slack [get_property $path_end slack]
        if {[get_property $pin is_port]} {
            set kind other
        } elseif {[string match */SI [get_full_name $pin]]} {
            set kind scan
        } elseif {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set kind macro
        } else {
            set kind other
        }
        dict incr below $kind
        if {$slack < 0.0} {
            dict incr failing $kind
        }
        if {$slack < [dict get $worst $kind]} {
            dict set worst $kind $slack
        }
    }
    foreach kind {scan macro other} {
        puts [format "KATUN hold %-13s %-5s below_margin %5d failing %5d worst_ps %7.1f" $label $kind \
            [dict get $below $kind] [dict get $failing $kind] [dict get $worst $kind]]
    }
}

# Worst slack at both corners
proc timing_summary {label} {
    puts [format "KATUN timing %-13s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
        $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
}

# Clock arrival by kind of sink, late at SS and early at FF. A register is
# gated when a clock gate lies between it and the clock port.
proc clock_arrivals {} {
    set sinks [dict create]
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
        dict lappend sinks gate $pin
    }
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match fake* [get_property $cell ref_name]]} {
            dict lappend sinks macro $pin
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set kind ungated
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set master [[$driver getInst] getMaster]
            if {[string match ICG* [$master getName]]} {
                set kind gated
                break
            }
            set iterm [[$driver getInst] findITerm A]
            if {$iterm eq "NULL"} {
                break
            }
        }
        dict lappend sinks $kind $pin
    }
    foreach kind {ungated gated gate macro} {
        if {![dict exists $sinks $kind]} {
            continue
        }
        set late {}
        set early {}
        foreach pin [dict get $sinks $kind] {
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
        set late [lsort -real $late]
        set early [lsort -real $early]
        puts [format "KATUN clock %-8s sinks %5d SS %6.1f to %6.1f mean %6.1f  FF %6.1f to %6.1f mean %6.1f" \
            $kind [llength $late] [lindex $late 0] [lindex $late end] \
            [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [lindex $early 0] [lindex $early end] \
            [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
    }
}

# ----------------------------------------------------------------------------
# Tree as built
# ----------------------------------------------------------------------------
timing_summary "tree"
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
clock_arrivals
hold_census "tree" $::env(HOLD_SLACK_MARGIN)

# Worst hold path into a macro and into a scan input, with both clock paths
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"]
report_checks -path_delay min -corner fast -to $macro_pins -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -to [get_pins -hierarchical */SI] -format full_clock_expanded \
    -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The platform's *xp* pattern also bars the HB delay cells. The macro inputs
# need 50 ps of hold, and with BUFx2 alone they took several buffers each, so
# the HB cells are freed for hold repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

repair_timing_helper
detailed_placement
estimate_parasitics -placement

timing_summary "repaired"
hold_census "repaired" 0.0
