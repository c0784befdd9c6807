# ----------------------------------------------------------------------------
# post_cts.tcl  Constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(KATUN_FLOW_SDC)

# Double spacing below the clock gates
# The tree builder gives every level above the leaves a rule of double
# spacing. On a cut of the globally routed design the detailed router's
# first pass took 7 min without the rules below the clock gates against
# 29 min with them, so the rule is kept on the trunk and the branches only,
# and cleared from every net that a clock gate drives through buffers.
proc below_gate {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

set cleared 0
set kept 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    if {![below_gate $net]} {
        incr kept
        continue
    }
    $net setNonDefaultRule NULL
    incr cleared
}
puts "KATUN clock rule kept on $kept nets"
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
# Gate and branch balance
# ----------------------------------------------------------------------------
# The tree builder balances a clock gate against the registers beside it by
# an estimate of the gate's subtree, and the branches against each other by
# an estimate of theirs. On the global routes both estimates left the
# registers 99 ps apart, the estimate on the placement 44 ps. The registers
# are therefore timed on global routes in groups (those of one gate, and
# those of a branch without a gate), every gate's group is delayed to the
# latest group of its branch, and then every branch to the latest branch. A
# delay is one or more BUFx4 ahead of the gate, of the first buffer of the
# registers without a gate, or of the branch buffer. The
# routes serve only this step, and the repair below times on the placement.
proc update_clock_parasitics {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}

# Branch buffer and clock gate above a clock pin
proc clock_parents {iterm} {
    set gate ""
    for {set depth 0} {$depth < 24} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match clkbranch_core_* [$inst getName]]} {
            return [list [$inst getName] $gate]
        }
        if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc middle {pins} {
    set times [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    return [expr {([lindex $times 0] + [lindex $times end]) / 2}]
}

# Delays each group until its middle arrival is within half a stage of its
# target, and returns the last buffer added to each group.
proc delay_groups {inputs pins targets} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set middles [dict map {group group_pins} $pins {middle $group_pins}]
    set stage [dict create]
    set last [dict create]
    for {set pass 0} {$pass < 10} {incr pass} {
        set early {}
        dict for {group input} $inputs {
            set step [expr {[dict exists $stage $group] ? [dict get $stage $group] : 15.0}]
            if {[dict get $targets $group] - [dict get $middles $group] > $step / 2} {
                lappend early $group
            }
        }
        puts "KATUN clock balance pass $pass early groups [llength $early]"
        if {![llength $early]} {
            break
        }
        foreach group $early {
            set input [dict get $inputs $group]
            set feed [$input getNet]
            set name clkdelay_[incr ::clock_delays]
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block $name]
            $net setSigType CLOCK
            $input disconnect
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            $input connect $net
            lassign [[$input getInst] getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            dict set last $group $buffer
        }
        update_clock_parasitics
        foreach group $early {
            set now [middle [dict get $pins $group]]
            dict set stage $group [expr {$now - [dict get $middles $group]}]
            dict set middles $group $now
        }
    }
    return $last
}

# Register groups
global_route -congestion_iterations 30
estimate_parasitics -global_routing
global_route -start_incremental
set ::clock_delays 0
set block [ord::get_db_block]
set group_pins [dict create]
set group_branch [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]] || [string match s2_entry* [get_full_name $cell]]} {
        continue
    }
    set parents [clock_parents [sta::sta_to_db_pin $pin]]
    if {$parents eq ""} {
        continue
    }
    lassign $parents branch gate
    set group [expr {$gate eq "" ? $branch : $gate}]
    dict lappend group_pins $group $pin
    dict set group_branch $group $branch
}

# Gates to the latest group of their branch
set latest [dict create]
dict for {group pins} $group_pins {
    set branch [dict get $group_branch $group]
    set time [middle $pins]
    if {![dict exists $latest $branch] || $time > [dict get $latest $branch]} {
        dict set latest $branch $time
    }
}
# The stage-2 gate also clocks the s2_entry registers, which must launch
# ahead of the tag gates that their decode enables. Its delay therefore
# goes below the gate, at the first buffer of its subtree, so that the
# early clock taken from the gate's output further down stays early.
set s2_gate ""
foreach cell [get_cells s2_entry*_reg] {
    set s2_gate [lindex [clock_parents [[sta::sta_to_db_inst $cell] findITerm CLK]] 1]
}
if {$s2_gate eq ""} {
    error "post_cts.tcl: no clock gate above the s2_entry registers"
}

set gate_inputs [dict create]
set unbalanced 0
set gate_pins [dict create]
set gate_targets [dict create]
dict for {group pins} $group_pins {
    set inst [$block findInst $group]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set input [$inst findITerm CLK]
        if {$group eq $s2_gate} {
            set loads [lsearch -all -inline -not -exact [[[$inst findITerm GCLK] getNet] getITerms] \
                           [$inst findITerm GCLK]]
            if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                error "post_cts.tcl: the stage-2 gate does not drive one buffer"
            }
            set input [lindex $loads 0]
        }
        dict set gate_inputs $group $input
    } else {
        # The tree builder drives a branch's registers without a gate from a
        # subtree of their own, whose first buffer takes the delay.
        set net [$block findNet ${group}_regs]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            puts "KATUN clock group $group left unbalanced: no subtree of its own"
            incr unbalanced
            continue
        }
        dict set gate_inputs $group [[[$net getFirstOutput] getInst] findITerm A]
    }
    dict set gate_pins $group $pins
    dict set gate_targets $group [dict get $latest [dict get $group_branch $group]]
}
set gate_delays [delay_groups $gate_inputs $gate_pins $gate_targets]
puts "KATUN clock groups delayed [dict size $gate_delays] of [dict size $gate_inputs], $unbalanced left unbalanced"

# Branches to the latest branch
set branch_inputs [dict create]
set branch_pins [dict create]
dict for {group pins} $group_pins {
    set branch [dict get $group_branch $group]
    dict set branch_inputs $branch [[$block findInst $branch] findITerm A]
    dict lappend branch_pins $branch {*}$pins
}
set branch_middles [dict map {branch pins} $branch_pins {middle $pins}]
set target [tcl::mathfunc::max {*}[dict values $branch_middles]]
set branch_delays [delay_groups $branch_inputs $branch_pins [dict map {branch pins} $branch_pins {set target}]]

# Trim
# The last delay buffer of each branch then takes the size that brings its
# middle arrival nearest the target. Every size is tried on all branches at
# once, which holds the number of timing updates to six.
set trim_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set best [dict create]
foreach name $trim_masters {
    dict for {branch buffer} $branch_delays {
        $buffer swapMaster [[ord::get_db] findMaster $name]
    }
    update_clock_parasitics
    dict for {branch buffer} $branch_delays {
        set error [expr {abs([middle [dict get $branch_pins $branch]] - $target)}]
        if {![dict exists $best $branch] || $error < [lindex [dict get $best $branch] 1]} {
            dict set best $branch [list $name $error]
        }
    }
}
dict for {branch buffer} $branch_delays {
    $buffer swapMaster [[ord::get_db] findMaster [lindex [dict get $best $branch] 0]]
}
update_clock_parasitics
global_route -end_incremental
dict for {branch pins} $branch_pins {
    puts [format "KATUN clock branch %-28s registers %5d middle_ps %6.1f target_ps %6.1f" $branch \
              [llength $pins] [middle $pins] $target]
}
set added 0
foreach inst [$block getInsts] {
    if {[string match clkdelay_* [$inst getName]]} {
        incr added
    }
}
puts "KATUN clock delay buffers $added"
detailed_placement
estimate_parasitics -placement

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
