# ----------------------------------------------------------------------------
# flat_timing.tcl  Four block copies timed flat, one mode and corner
# ----------------------------------------------------------------------------

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set work   $::env(FLAT_WORK)
set copies {u_slice0 u_slice1 u_slice2 u_slice3}
set prefixes {slice0_ slice1_ slice2_ slice3_}
set failures {}

# Cannot-time lines end the session at once, a failed bar only at the end.
proc cannot_time {text} {
    global mode corner
    puts "flat_timing: cannot time $mode $corner: $text"
    exit 1
}

# Output of a command, caught so that its warnings can be judged
proc quietly {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        append text "\nError: $message"
    }
    return $text
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
suppress_msg 1212
foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
}

foreach netlist [lsort -unique $::env(FLAT_NETLISTS)] {
    read_verilog $netlist
}
read_verilog $work/katun_aoe_flat.v
link_design katun_aoe_flat

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top nets are read first, because OpenSTA joins a copy's port net to a
# top net only when the top net's network already exists.
proc read_parasitics {} {
    global work copies
    set text [quietly {read_spef $work/katun_aoe_flat.spef}]
    foreach copy $copies spef $::env(FLAT_SPEFS) {
        append text [quietly {read_spef -path $copy $spef}]
    }
    if {[regexp -line {^(Warning|Error).*$} $text line]} {
        cannot_time "SPEF read: $line"
    }
}

read_parasitics
set text [quietly {report_parasitic_annotation -report_unannotated}]
if {[regexp -all {Found \d+ } $text] != 2} {
    cannot_time "no parasitic annotation report"
}

# A driver with no net, such as the tree builder's dummy loads (clkload*),
# has nothing to annotate and is not counted.
set missing {unannotated 0 partial 0}
set section ""
foreach line [split $text \n] {
    if {[string match "Found * partially unannotated drivers." $line]} {
        set section partial
    } elseif {[string match "Found * unannotated drivers." $line]} {
        set section unannotated
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && [$pin net] eq "NULL"} {
            continue
        }
        dict incr missing $section
        if {[dict get $missing $section] <= 10} {
            puts "  $section $name"
        }
    }
}
if {[dict get $missing unannotated] + [dict get $missing partial] > 0} {
    cannot_time "[dict get $missing unannotated] unannotated and [dict get $missing partial] partially annotated nets"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The block's constraints are read as they are. Each port name they give
# becomes that port on every copy, the clock ports too, so that one clock
# has the four copies' clock ports as its sources. On the chip each copy's
# clock pin is driven by its own branch of the tree. A single top port for
# all four copies put the constraints' one driving cell on four clock
# roots, raised the slew at each copy's clock pin from 42 to 134 ps, and
# read setup at SS 8.3 ps below the block's own on run 16's database.
rename get_ports flat_get_ports
proc get_ports {args} {
    global prefixes
    if {[llength $args] != 1} {
        error "get_ports $args is not mapped to the copies"
    }
    set patterns {}
    foreach pattern [lindex $args 0] {
        foreach prefix $prefixes {
            lappend patterns $prefix$pattern
        }
    }
    return [flat_get_ports $patterns]
}

set ::clock_tree_built 1
set sdc constraints/katun_aoe_$mode.sdc
set text [quietly {read_sdc $sdc}]
if {[regexp -line {^(Warning|Error).*$} $text line]} {
    puts $text
    cannot_time "$sdc: $line"
}
rename get_ports {}
rename flat_get_ports get_ports

# Every clock must be one of the block's clock ports, on all four copies
foreach clock [all_clocks] {
    set name [get_name $clock]
    set wanted [lsort [lmap prefix $prefixes {string cat $prefix $name}]]
    set found [lsort [lmap source [get_property $clock sources] {get_full_name $source}]]
    if {$name ni $::env(FLAT_CLOCKS) || $found ne $wanted} {
        cannot_time "clock $name comes from [join $found { }], not from the copies' own ports $name"
    }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The clock arrivals that the constraints ask for fix each net's reduced
# model, which no later change of load reaches. The parasitics are read a
# second time, as in the sign-off.
read_parasitics

# ----------------------------------------------------------------------------
# Worst paths inside each copy
# ----------------------------------------------------------------------------
source $work/block_slack.tcl

foreach pin [all_registers -clock_pins] {
    lappend starts([lindex [split [get_full_name $pin] /] 0]) $pin
}
set output_count [llength [all_outputs]]

# Worst path that starts and ends inside the copy. Paths to ports are set
# aside, so each group returns one more path than the top has outputs. The
# groups come one after the other, each sorted by itself.
proc worst_inside {copy side} {
    global starts output_count
    set worst ""
    foreach path_end [find_timing_paths -from $starts($copy) -path_delay $side \
                          -group_path_count [expr {$output_count + 1}] -endpoint_path_count 1] {
        if {[get_property [get_property $path_end endpoint] is_port]} {
            continue
        }
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

# The memory macros have a typical view only, so a path through one gives
# an estimate.
proc through_macro {path_end} {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(FLAT_MACRO_CELLS)} {
            return 1
        }
    }
    return 0
}

set summary {}
foreach {check side} {setup max hold min} {
    set worst ""
    foreach copy $copies {
        if {![info exists starts($copy)]} {
            cannot_time "no register in $copy"
        }
        set path_end [worst_inside $copy $side]
        if {$path_end eq ""} {
            cannot_time "no $check path inside $copy"
        }
        set slack [get_property $path_end slack]
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        puts [format "  %-8s %-5s %+8.1f ps  %s -> %s" $copy $check $slack $start $end]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $copy $start $end [through_macro $path_end]]
        }
    }

    # The block's figure counts its port paths too, so its path is shown.
    lassign $worst slack copy start end estimate
    set block $block_slack($mode,$corner,$check)
    set note [expr {$estimate ? " (estimate, through a macro)" : ""}]
    puts [format "%s %s %-5s %+8.1f ps inside %s, block %+.1f ps, inside minus block %+.1f ps%s" \
        $mode $corner $check $slack $copy $block [expr {round(($slack - $block) * 10) / 10.0}] $note]
    puts "  path $start -> $end"
    puts "  path of the block $block_path($mode,$corner,$check)"
    lappend summary [format "%s %+.1f ps in %s%s" $check $slack $copy $note]
    if {$slack < 0.0} {
        lappend failures $check
    }
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "$verdict $mode $corner: [join $summary {, }]"
puts "flat_timing: $mode $corner timed, [llength $failures] of 2 checks failed"
exit [expr {[llength $failures] > 0}]
