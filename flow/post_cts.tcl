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
# Early clock for the stage-2 entry index
# ----------------------------------------------------------------------------
# s2_entry feeds the set and way decode into the enable of every tag clock
# gate in the in-flight table. The gates sit at the top of their own subtrees
# and were clocked 110 ps before s2_entry in run 10, which gave the worst
# setup paths (-52 ps). The s2_entry registers are therefore taken off the
# leaves of their gated subtree and driven by one buffer from the gate's
# output. Their own inputs had more than 700 ps to spare.
proc gate_output_net {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return $net
        }
        set iterm [[$driver getInst] findITerm A]
        if {$iterm eq "NULL"} {
            return NULL
        }
    }
    return NULL
}

set block [ord::get_db_block]
set early_regs [get_cells s2_entry*_reg]
set early_pins {}
set sum_x 0
set sum_y 0
foreach cell $early_regs {
    set inst [sta::sta_to_db_inst $cell]
    lappend early_pins [$inst findITerm CLK]
    set sum_x [expr {$sum_x + [lindex [$inst getLocation] 0]}]
    set sum_y [expr {$sum_y + [lindex [$inst getLocation] 1]}]
}
set gate_net [gate_output_net [lindex $early_pins 0]]
if {[llength $early_pins] == 0 || $gate_net eq "NULL"} {
    error "post_cts.tcl: no gated s2_entry registers found"
}

set early_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] early_clkbuf_s2_entry]
set early_net [odb::dbNet_create $block early_clknet_s2_entry]
$early_net setSigType CLOCK
[$early_buffer findITerm A] connect $gate_net
[$early_buffer findITerm Y] connect $early_net
foreach iterm $early_pins {
    $iterm disconnect
    $iterm connect $early_net
}
$early_buffer setLocation [expr {$sum_x / [llength $early_pins]}] [expr {$sum_y / [llength $early_pins]}]
$early_buffer setPlacementStatus PLACED
puts "KATUN early clock [llength $early_pins] s2_entry registers on [$gate_net getName]"
estimate_parasitics -placement
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells *u_tag_gate*] \
    -filter "name == ENA"] -format full_clock_expanded -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The platform's *xp* pattern also bars the HB delay cells. The macro inputs
# need 50 ps of hold, and with BUFx2 alone they took several buffers each, so
# the HB cells are freed for hold repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Scan flops are barred only to keep synthesis off them. Every flop is an
# SDFHx1 after the swap, and a flop that drives a wide decode needs a larger
# size, so the repair may size them.
unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_*]

# Global routing read setup 140 ps worse than the tree's estimate in run 10,
# so the tree's repair keeps a margin. Hold is repaired to the margin that
# the repair after global routing uses.
set ::env(SETUP_SLACK_MARGIN) 30
repair_timing_helper
detailed_placement
estimate_parasitics -placement

timing_summary "repaired"
hold_census "repaired" 0.0
