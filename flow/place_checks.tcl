# ----------------------------------------------------------------------------
# place_checks.tcl  Constraint, placement and supply checks on 3_place
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KATUN_PLACE_ODB)

set mode $::env(KATUN_MODE)
if {$mode eq "flow"} {
    set sdc $::env(KATUN_FLOW_SDC)
} else {
    set sdc $::env(PROJECT_DIR)/constraints/katun_aoe_$mode.sdc
}

# flow.mk fails the run on any STA warning between these two lines.
puts "KATUN SDC BEGIN $sdc"
read_sdc $sdc
puts "KATUN SDC END"

source $::env(PLATFORM_DIR)/setRC.tcl
if {$mode eq "func"} {
    estimate_parasitics -placement
}

set failures {}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/3_katun_$mode.rpt
set report [open $report_file w]
proc note {report text} {
    puts $text
    puts $report $text
}

# Verdict line for flow.mk, and the exit code
proc finish {report mode failures} {
    foreach failure $failures {
        note $report "FAIL $failure"
    }
    if {![llength $failures]} {
        note $report "PASS $mode"
    }
    close $report
    exit [expr {[llength $failures] > 0}]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Registers clocked through a clock gate, by their names as STA prints them
proc gated_registers {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set nets [list [[$inst findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                    continue
                }
                set load [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                    lappend nets [[$load findITerm Y] getNet]
                } else {
                    dict set names [string map {\\ {}} [$load getName]] 1
                }
            }
        }
    }
    return $names
}

# Name as stored in the database
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Register behind buffers that drives a net, by its printed name
proc launching_register {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [string map {\\ {}} [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

sta::redirect_string_begin
check_setup -verbose
set setup_text [string trim [sta::redirect_string_end]]

# In shift mode every clock gate has SE held at 1, and OpenSTA then passes no
# clock edge through it. Its registers show as unconstrained here although
# sign-off times them, so only those endpoints are set aside.
if {$mode eq "shift" && [regexp {Warning: There are (\d+) unconstrained endpoints\.\n((?:  \S+\n?)*)} \
        $setup_text whole count listed]} {
    set gated [gated_registers $block]
    set other {}
    foreach pin [split [string trim $listed] "\n"] {
        set pin [string trim $pin]
        if {[dict exists $gated [file dirname $pin]]} {
            continue
        }
        # A scan input or scan output fed by a gated register has no launch
        # edge either.
        if {[string match */SI $pin]} {
            set net [[[$block findInst [escaped [file dirname $pin]]] findITerm SI] getNet]
        } else {
            set net [[$block findBTerm $pin] getNet]
        }
        set launch [launching_register $net]
        if {$launch eq "" || ![dict exists $gated $launch]} {
            lappend other $pin
        }
    }
    note $report "shift: $count endpoints behind clock gates with SE held at 1 set aside"
    set setup_text [string trim [string map [list $whole ""] $setup_text]]
    if {[llength $other]} {
        append setup_text "\nunconstrained endpoints not behind a clock gate:\n  [join $other "\n  "]"
    }
}
if {$setup_text ne ""} {
    lappend failures "check_setup in $mode mode"
    note $report "check_setup:\n$setup_text"
}

# ----------------------------------------------------------------------------
# Timing at the slow and fast corners, ideal clocks
# ----------------------------------------------------------------------------
# The other modes are read at the slow corner only, for their constraints.
if {$mode eq "func"} {
    set setup_wns [sta::worst_slack -max -corner slow]
    set setup_tns [sta::total_negative_slack -max -corner slow]
    set hold_wns  [sta::worst_slack -min -corner fast]
    set hold_tns  [sta::total_negative_slack -min -corner fast]
    note $report [format "setup_wns_ps %.1f setup_tns_ps %.1f (slow)" $setup_wns $setup_tns]
    note $report [format "hold_wns_ps %.1f hold_tns_ps %.1f (fast)" $hold_wns $hold_tns]

    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} \
        -digits 1
    note $report [sta::redirect_string_end]

    # Worst endpoints with start, end and logic depth
    note $report "worst setup paths at slow (slack_ps depth start end)"
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 20 \
                          -endpoint_path_count 1 -sort_by_slack] {
        set depth 0
        foreach point [get_property $path_end points] {
            if {[get_property [get_property $point pin] direction] eq "output"} {
                incr depth
            }
        }
        if {[get_property [get_property $path_end startpoint] is_port] == 0} {
            incr depth -1
        }
        note $report [format "  %8.1f %3d %s %s" [get_property $path_end slack] $depth \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }

    # Area and threshold voltage mix of the logic cells
    set logic_area 0.0
    set logic_count 0
    set slvt_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        incr logic_count
        set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
        if {[string match *_SL $name]} {
            incr slvt_count
        }
    }
    note $report [format "cell_area_um2 %.1f cells %d slvt_share_pct %.1f" \
        $logic_area $logic_count [expr {100.0 * $slvt_count / $logic_count}]]
    if {$slvt_count > 0.35 * $logic_count} {
        lappend failures "SLVT share above 35%"
    }
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------
# The layout does not depend on the mode, so it is checked with func alone.
if {$mode ne "func"} {
    finish $report $mode $failures
}

if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "$name lies outside the die"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
note $report "macros checked: [llength $macros]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# Cells added after the floorplan's global_connect, and dont_touch cells,
# which it skips (ODB-0383), can have supply pins on no net. check_power_grid
# sees only the pins on a net, so these are looked for here.
set open_pins {}
set open_insts {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            set name [string map {\\ {}} [$inst getName]]
            lappend open_pins $name/[$mterm getName]
            dict set open_insts $name 1
        }
    }
}
set open_pins [lsort -dictionary $open_pins]
foreach pin $open_pins {
    note $report "open supply pin $pin"
}
note $report "supply pins open: [llength $open_pins] on [dict size $open_insts] instances"
if {[llength $open_pins]} {
    lappend failures "[llength $open_pins] open supply pins on [dict size $open_insts] instances\
        ([join [lrange $open_pins 0 4] {, }][expr {[llength $open_pins] > 5 ? ", ..." : ""}])"
}

finish $report $mode $failures
