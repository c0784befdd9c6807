# ----------------------------------------------------------------------------
# eco_procs.tcl  Procedures of the ECO stage's sessions
# ----------------------------------------------------------------------------
# Sourced by flow/eco.tcl, flow/eco_round2.tcl and flow/eco_finish.tcl after
# the design is loaded.

# Data pins over the slew limit, read from the timer's own report.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line match pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Register clock pins whose slew at the slow corner exceeds the bound
# below. The specification's clock slew limit (60 ps) is judged at the
# typical corner, which this session does not load, and on the registers'
# clock pins. In run 12 the registers' clock pins read 0.90 to 0.93 times
# their slow-corner slew at typical (u_store.p2_forward[2]_reg/CLK: 82.7 ps
# here, 76.8 ps at typical), so 59 ps here stands for about 54 ps there.
set ::eco_clock_slew_bound 59.0
proc clock_slew_violators {} {
    set over {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" ||
                ![string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set pin "[[$iterm getInst] getName]/CLK"
            set slew [get_property [get_pins $pin] slew_max]
            if {$slew > $::eco_clock_slew_bound} {
                lappend over [list $pin $slew [$net getName]]
            }
        }
    }
    return $over
}

# Nets that carry a clock to a register, a gate or a macro. The data slew
# repairs leave them to the clock tree's own steps.
proc clock_carrying {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK clk}} {
            return 1
        }
    }
    return 0
}

# Names that the Verilog and SPEF views cannot carry as they stand
# Verilog gives nets and instances one name space, and the tree's branch
# and delay buffers share their names with their output nets. A name with
# a bracket that is not escaped reads back as a bus bit, so the extraction
# of such a net or pin is not matched to it (the port buffers of the scan
# chain ends). The nets and instances are renamed, and their wires and
# parasitics stay with them.
proc legal_names {} {
    set block [ord::get_db_block]
    set instances 0
    set nets 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first "\\" $name] < 0 && [regexp {[][]} $name]} {
            set new [string map {[ _ ] {}} $name]
            if {[$block findInst $new] ne "NULL"} {
                error "eco: cannot rename instance $name, $new exists"
            }
            $inst rename $new
            incr instances
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        set new ""
        if {[string first "\\" $name] < 0 && [regexp {[][]} $name]} {
            set ports [$net getBTerms]
            if {[llength $ports] == 1} {
                set new [[lindex $ports 0] getName]
            } else {
                set new [string map {[ _ ] {}} $name]
            }
        } elseif {[$block findInst $name] ne "NULL"} {
            set new ${name}_net
        }
        if {$new eq "" || $new eq $name} {
            continue
        }
        if {[$block findNet $new] ne "NULL"} {
            error "eco: cannot rename net $name, $new exists"
        }
        $net rename $new
        incr nets
    }
    puts "KATUN eco renamed instances $instances nets $nets"
}

proc eco_summary {label} {
    set clock_over [clock_slew_violators]
    set worst_clock 0.0
    foreach item $clock_over {
        set worst_clock [expr {max($worst_clock, [lindex $item 1])}]
    }
    puts [format "KATUN timing %-18s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f slew_pins %d clock_slew_pins %d worst_clock_slew_ps %.1f" \
        $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast] \
        [llength [slew_violators]] [llength $clock_over] $worst_clock]
}


# ----------------------------------------------------------------------------
# Procedures of a repair round
# ----------------------------------------------------------------------------
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

# A cell's footprint: its master without the threshold-voltage flavour. A
# change of flavour alone keeps the layout of every pin (the kit's cells of
# one function and size differ only in their implant layers), so such a cell
# keeps its wires.
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} name
    return $name
}

proc snapshot {} {
    set block [ord::get_db_block]
    set ::pins_before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set ::pins_before [$net getName] [net_pins $net]
    }
    set ::place_before [dict create]
    foreach inst [$block getInsts] {
        dict set ::place_before [$inst getName] [list {*}[$inst getLocation] [footprint [$inst getMaster]]]
    }
}

# Every other cell is locked so that only new, resized and moved cells
# move in legalization.
proc lock_cells {} {
    set ::locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}

proc unlock_cells {} {
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
}

# A cell that the repair resized while it was locked is freed for the
# legalization. The cells left alone stay locked through it: run 18's
# second round legalized every cell, moved 760 of them that the repair had
# not touched (clock loads among them), and so routed 53 clock nets again.
proc unlock_changed_cells {} {
    set block [ord::get_db_block]
    foreach name [dict keys [changed_cells]] {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Cells that are new, moved or of another footprint since the snapshot.
proc changed_cells {} {
    set moved [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [footprint [$inst getMaster]]]
        if {![dict exists $::place_before $name]} {
            dict set moved $name new
        } elseif {[lrange [dict get $::place_before $name] 0 1] ne [lrange $now 0 1]} {
            dict set moved $name moved
        } elseif {[dict get $::place_before $name] ne $now} {
            dict set moved $name resized
        }
    }
    return $moved
}

# Nets of the clock network: the nets that the database marks as clock,
# the nets on register and macro clock pins, and the nets upstream of them
# through buffers, inverters and clock gates.
proc clock_nets {} {
    set block [ord::get_db_block]
    set clock [dict create]
    set todo {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set clock [$net getName] 1
            lappend todo $net
        }
    }
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "" && $iterm ne "NULL" && [$iterm getNet] ne "NULL" &&
            ![dict exists $clock [[$iterm getNet] getName]]} {
            dict set clock [[$iterm getNet] getName] 1
            lappend todo [$iterm getNet]
        }
    }
    while {[llength $todo] > 0} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match {ICG*} $master]} {
            set inputs {CLK}
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set inputs {A}
        } else {
            continue
        }
        foreach input $inputs {
            set iterm [$inst findITerm $input]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $clock [[$iterm getNet] getName]]} {
                dict set clock [[$iterm getNet] getName] 1
                lappend todo [$iterm getNet]
            }
        }
    }
    return $clock
}

# Pin access layers (M1, V1 and M2 in this kit): the routing layers up to
# the second and the cut layers between them. A via of a wire counts on
# them when either of its metal layers is one of them.
proc access_layers {} {
    set layers [dict create]
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} {
            continue
        }
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 2} {
            break
        }
        if {[$layer getType] eq "ROUTING" || [dict size $layers] > 0} {
            dict set layers [$layer getName] 1
        }
    }
    return $layers
}

proc second_routing_layer {} {
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == 2} {
            return $layer
        }
    }
    error "eco: the technology has no second routing layer"
}

proc access_shapes {wire layers} {
    set boxes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {![dict exists $layers [[$via getBottomLayer] getName]] &&
                    ![dict exists $layers [[$via getTopLayer] getName]]} {
                    continue
                }
            } elseif {![dict exists $layers [[$shape getTechLayer] getName]]} {
                continue
            }
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

# Pin shapes on the access layers, grown by a halo and kept in 2 um bins.
set ::pin_bin 2000
proc pin_bins {iterms layers halo} {
    set bins [dict create]
    foreach iterm $iterms {
        foreach item [$iterm getGeometries] {
            lassign $item layer rect
            if {![dict exists $layers [$layer getName]]} {
                continue
            }
            set box [list [expr {[$rect xMin] - $halo}] [expr {[$rect yMin] - $halo}] \
                         [expr {[$rect xMax] + $halo}] [expr {[$rect yMax] + $halo}]]
            for {set x [expr {[lindex $box 0] / $::pin_bin}]} {$x <= [lindex $box 2] / $::pin_bin} {incr x} {
                for {set y [expr {[lindex $box 1] / $::pin_bin}]} {$y <= [lindex $box 3] / $::pin_bin} {incr y} {
                    dict lappend bins $x,$y [list {*}$box [$iterm getNet]]
                }
            }
        }
    }
    return $bins
}

# Nets, other than each pin's own, with a wire shape over one of the pins.
# Returns the signal nets and the clock nets found, as two lists.
proc pin_blockers {bins layers clock skip} {
    set signal {}
    set clock_found {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} {
            continue
        }
        set hit 0
        foreach shape [access_shapes $wire $layers] {
            lassign $shape x0 y0 x1 y1
            for {set x [expr {$x0 / $::pin_bin}]} {$x <= $x1 / $::pin_bin && !$hit} {incr x} {
                for {set y [expr {$y0 / $::pin_bin}]} {$y <= $y1 / $::pin_bin && !$hit} {incr y} {
                    if {![dict exists $bins $x,$y]} {
                        continue
                    }
                    foreach box [dict get $bins $x,$y] {
                        if {[lindex $box 4] ne $net && $x1 > [lindex $box 0] && $x0 < [lindex $box 2] &&
                            $y1 > [lindex $box 1] && $y0 < [lindex $box 3]} {
                            set hit 1
                            break
                        }
                    }
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            if {[dict exists $clock [$net getName]]} {
                lappend clock_found $net
            } else {
                lappend signal $net
            }
        }
    }
    return [list $signal $clock_found]
}

# A net loses its wires and is routed again when its pins changed or one
# of its cells is new, moved or resized. Any other net keeps its wires
# unless it is a signal net with a shape over a pin of such a cell on the
# access layers: the router finds no access point on a pin under an old
# wire (DRT-1231). A clock net that the repair did not change keeps its
# wires even over such a pin, so that the clock leaves keep the delays
# that the hold repair was judged on.
proc free_changed_wires {label} {
    set block [ord::get_db_block]
    set moved [changed_cells]
    set kinds [dict create new 0 moved 0 resized 0]
    dict for {name kind} $moved {
        dict incr kinds $kind
    }
    set clock [clock_nets]
    set freed [dict create]
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set changed 1
                lappend pins $iterm
            }
        }
        if {$changed} {
            dict set freed $name [$net getWire]
        }
    }
    set layers [access_layers]
    set spacing [[second_routing_layer] getSpacing]
    lassign [pin_blockers [pin_bins $pins $layers $spacing] $layers $clock $freed] blockers clock_blockers
    set counts [dict create signal 0 clock 0 blocking 0]
    dict for {name wire} $freed {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            dict incr counts [expr {[dict exists $clock $name] ? "clock" : "signal"}]
        }
    }
    foreach net $blockers {
        odb::dbWire_destroy [$net getWire]
        dict incr counts blocking
    }
    foreach net $clock_blockers {
        puts "KATUN eco $label clock_wire_kept [$net getName]"
    }
    puts [format "KATUN eco %s new_cells %d moved_cells %d resized_cells %d freed_signal_nets %d freed_clock_nets %d freed_blocking_nets %d clock_nets_kept_over_pins %d" \
              $label [dict get $kinds new] [dict get $kinds moved] [dict get $kinds resized] \
              [dict get $counts signal] [dict get $counts clock] [dict get $counts blocking] [llength $clock_blockers]]
}

# The router stops on the first pin that it finds no access point for
# (DRT-1231), even one on a net that the repair left alone, as on
# u_table.entry_slot[1369]_reg/D in run 12. Such a pin's net loses its wire,
# unless it is a clock net, and so do the signal nets with a wire within
# two tracks of the pin on the access layers; then the route is started
# again. The pins are read from this session's log. Each stop costs a
# start of the router, so the pins of the stage's earlier stops (the first
# session's, in the second) are freed before the first attempt. The stage
# removes the list when it starts, so that its result does not depend on an
# earlier run in the same build folder (run 17's first start found run
# 16's list and freed one more net in its first route than a clean build
# would).
proc free_pins {block pins clock} {
    set layers [access_layers]
    set halo [expr {2 * [[second_routing_layer] getPitch]}]
    set freed 0
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL" && ![dict exists $clock [$net getName]]} {
            puts "KATUN eco pin_without_access $pin net [$net getName]"
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
        lassign [pin_blockers [pin_bins [list $iterm] $layers $halo] $layers $clock [dict create]] blockers kept
        foreach other $blockers {
            puts "KATUN eco pin_without_access $pin blocking_net [$other getName]"
            odb::dbWire_destroy [$other getWire]
            incr freed
        }
        foreach other $kept {
            puts "KATUN eco pin_without_access $pin clock_wire_kept [$other getName]"
        }
    }
    return $freed
}

proc route_with_retry {label} {
    set block [ord::get_db_block]
    set clock [clock_nets]
    set pins_file $::env(REPORTS_DIR)/eco_pins_without_access.txt
    if {[file exists $pins_file]} {
        set stream [open $pins_file]
        free_pins $block [split [string trim [read $stream]] "\n"] $clock
        close $stream
    }
    set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    set attempt 0
    set start [clock seconds]
    while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$label.rpt -verbose 0} message]} {
        incr attempt
        set stream [open $log_file]
        set pins [dict create]
        foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]] {
            dict set pins $pin 1
        }
        close $stream
        set stream [open $pins_file a]
        puts $stream [join [dict keys $pins] "\n"]
        close $stream
        if {[free_pins $block [dict keys $pins] $clock] == 0 || $attempt > 4} {
            error "eco: detailed route of $label failed ($message)"
        }
    }
    puts "KATUN eco $label routed in [expr {[clock seconds] - $start}] s after $attempt stops"
}

# The routed nets' parasitics, extracted with the kit's rules in a session
# of their own (flow/eco_extract.tcl), are read at both corners, so that
# the judgement sees the detailed routes, not their global estimates. The
# extraction is never run in a session that writes the database: after it
# the router's checker found 42,979 markers in a 20 by 32 um window that
# held 35 before (run 13), and a database written after it failed the
# sign-off's routing and DRC checks across the block.
proc read_routes {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# Threshold-voltage swaps keep every pin's layout, so they need no new
# route. Each pass takes the worst setup path at the slow corner and gives
# every cell on it that is not yet of the fastest flavour its SLVT twin,
# until the worst slack reaches the margin or the worst path has no cell
# left to swap. The swap is made in the database alone: the resizer's swap
# runs inside an incremental global route, whose end takes the wires off
# every net of a swapped cell (seen in run 13, where 22 nets were left
# unrouted).
proc swap_vt {margin label} {
    set block [ord::get_db_block]
    set swapped 0
    for {set pass 0} {$pass < 500} {incr pass} {
        if {[sta::worst_slack -max -corner slow] >= $margin} {
            break
        }
        set worst ""
        foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [$path_end slack] < [$worst slack]} {
                set worst $path_end
            }
        }
        if {$worst eq ""} {
            break
        }
        set changed 0
        foreach pin [[$worst path] pins] {
            if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst eq ""} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isBlock] || ![regexp {^(.+_ASAP7_75t_)(R|L)$} [$master getName] match stem]} {
                continue
            }
            set clock 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" &&
                    [$iterm isOutputSignal]} {
                    set clock 1
                }
            }
            set fast [[ord::get_db] findMaster ${stem}SL]
            if {$clock || $fast eq "NULL" || [barred [$fast getName]]} {
                continue
            }
            $inst swapMaster $fast
            incr changed
        }
        if {$changed == 0} {
            break
        }
        incr swapped $changed
    }
    puts "KATUN eco $label vt_swaps $swapped"
}

# Cells that the flow bars, apart from the scan flops that this stage
# allows.
proc barred {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {![string match {SDF*} $pattern] && [string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Signal nets with two or more terminals and no wire.
proc unrouted_nets {} {
    set bare {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend bare [$net getName]
        }
    }
    return $bare
}

# ----------------------------------------------------------------------------
# Clock leaves over the slew bound
# ----------------------------------------------------------------------------
# A leaf whose far pins exceed the bound drives too much resistive wire
# (run 12: clknet_3_7_0_u_store.p2_clk, one BUFx12 at the west end of ten
# sinks spread over 39 by 41 um). It is split at the same level of the
# tree: its sinks are parted in two groups by distance, a copy of the
# driver on the same input net takes the far group, and each driver moves
# to the middle of its group.
proc split_clock_leaf {net_name index {prefix eco_clkbuf}} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "NULL" || [llength $loads] < 4} {
        puts "KATUN eco clock_leaf $net_name not split ([llength $loads] loads)"
        return
    }
    set driver_inst [$driver getInst]
    if {![string match {BUF*} [[$driver_inst getMaster] getName]]} {
        puts "KATUN eco clock_leaf $net_name not split (driver [[$driver_inst getMaster] getName])"
        return
    }
    set input_net [[$driver_inst findITerm A] getNet]
    set points {}
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    # Two groups by distance: seeded with the two sinks farthest apart, each
    # sink joins the nearer middle, and the middles are found again.
    set seeds {}
    set widest -1
    foreach a $points {
        foreach b $points {
            set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
            if {$d > $widest} {
                set widest $d
                set seeds [list [lrange $a 1 2] [lrange $b 1 2]]
            }
        }
    }
    for {set pass 0} {$pass < 10} {incr pass} {
        set groups [list {} {}]
        foreach p $points {
            set d0 [expr {abs([lindex $p 1] - [lindex $seeds 0 0]) + abs([lindex $p 2] - [lindex $seeds 0 1])}]
            set d1 [expr {abs([lindex $p 1] - [lindex $seeds 1 0]) + abs([lindex $p 2] - [lindex $seeds 1 1])}]
            set g [expr {$d0 <= $d1 ? 0 : 1}]
            lset groups $g [concat [lindex $groups $g] [list $p]]
        }
        set seeds {}
        foreach group $groups {
            set sx 0
            set sy 0
            foreach p $group {
                incr sx [lindex $p 1]
                incr sy [lindex $p 2]
            }
            lappend seeds [list [expr {$sx / max(1, [llength $group])}] [expr {$sy / max(1, [llength $group])}]]
        }
    }
    set middles {}
    foreach group $groups {
        set sx 0
        set sy 0
        foreach p $group {
            incr sx [lindex $p 1]
            incr sy [lindex $p 2]
        }
        lappend middles [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    # The driver keeps the group nearer to it.
    set location [$driver_inst getLocation]
    set distances {}
    foreach middle $middles {
        lappend distances [expr {abs([lindex $middle 0] - [lindex $location 0]) + abs([lindex $middle 1] - [lindex $location 1])}]
    }
    set keep [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
    set far [expr {1 - $keep}]
    set copy [odb::dbInst_create $block [$driver_inst getMaster] "${prefix}_$index"]
    set copy_net [odb::dbNet_create $block "${prefix}_net_$index"]
    $copy_net setSigType [$net getSigType]
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    foreach p [lindex $groups $far] {
        set iterm [lindex $p 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    set core [$block getCoreArea]
    foreach inst [list $driver_inst $copy] middle [list [lindex $middles $keep] [lindex $middles $far]] {
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max([lindex $middle 0] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max([lindex $middle 1], [$core yMin]), [$core yMax] - 1000)}]
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
    }
    puts "KATUN eco clock_leaf $net_name split: [llength [lindex $groups $keep]] sinks stay on [$driver_inst getName], [llength [lindex $groups $far]] move to [$copy getName] ([$copy_net getName])"
}


# Long nets with few loads
# A net whose loads lie far from its driver gets a chain of repeaters on
# the line to the middle of its loads, one every 80 um, and the loads move
# to the last one. The split above needs four loads, while a port buffer
# that feeds a distant scan input has one. In run 26 such a net ran 172 um
# from scan_in[15]'s buffer to the host reset synchronizer and reached
# 398 ps at SS against the 320 ps limit.
set ::eco_repeat_span 80000
set ::eco_repeat_master BUFx4_ASAP7_75t_R

proc repeat_far_loads {net_name index {prefix eco_repeat}} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "KATUN eco repeat $net_name not found"
        return 0
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        return 0
    }
    if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
    } else {
        set bterms [$net getBTerms]
        if {[llength $bterms] == 0} {
            return 0
        }
        set box [[lindex $bterms 0] getBBox]
    }
    set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set start_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sx 0
    set sy 0
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set end_x [expr {$sx / [llength $loads]}]
    set end_y [expr {$sy / [llength $loads]}]
    set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set count [expr {int(ceil(double($length) / $::eco_repeat_span)) - 1}]
    if {$count < 1} {
        return 0
    }
    set master [[ord::get_db] findMaster $::eco_repeat_master]
    set core [$block getCoreArea]
    set width [$master getWidth]
    set feed $net
    for {set step 1} {$step <= $count} {incr step} {
        set name "${prefix}_${index}_$step"
        set repeater [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block "${name}_net"]
        $out setSigType [$net getSigType]
        [$repeater findITerm A] connect $feed
        [$repeater findITerm Y] connect $out
        set x [expr {$start_x + ($end_x - $start_x) * $step / ($count + 1)}]
        set y [expr {$start_y + ($end_y - $start_y) * $step / ($count + 1)}]
        set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        set feed $out
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feed
    }
    puts "KATUN eco repeat $net_name [expr {$length / 1000.0}] um, $count repeaters, [llength $loads] loads"
    return $count
}


# The next larger drive of the same function and flavour, or "". A hold
# buffer becomes the smallest buffer of its flavour.
proc larger_master {master} {
    if {[regexp {^HB.*(_ASAP7_75t_(?:R|L|SL))$} [$master getName] match flavour]} {
        return [[ord::get_db] findMaster BUFx2$flavour]
    }
    if {![regexp {^(.+x)(\d+)(f?)(_ASAP7_75t_(?:R|L|SL))$} [$master getName] match base drive suffix flavour]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp "^[string map {. \\.} $base](\\d+)f?$flavour\$" [$candidate getName] match other] &&
                $other > $drive && ($best eq "" || $other < $best_drive) &&
                ![barred [$candidate getName]]} {
                set best $candidate
                set best_drive $other
            }
        }
    }
    return $best
}

proc upsize_slew_drivers {} {
    set block [ord::get_db_block]
    set count 0
    set drivers [dict create]
    foreach pin [slew_violators] {
        regsub -all {([][])} $pin {\\\1} odb_pin
        set iterm [$block findITerm $odb_pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            puts "KATUN eco slew_pin $pin not found"
            continue
        }
        if {[clock_carrying [$iterm getNet]]} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                dict set drivers [[$other getInst] getName] $pin
            }
        }
    }
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set bigger [larger_master [$inst getMaster]]
        if {$bigger eq ""} {
            puts "KATUN eco slew_driver $name [[$inst getMaster] getName] has no larger drive"
            continue
        }
        puts "KATUN eco slew_driver $name [[$inst getMaster] getName] to [$bigger getName] for [dict get $drivers $name]"
        $inst swapMaster $bigger
        $inst setPlacementStatus PLACED
        incr count
    }
    return $count
}

# Nets of data pins still over the slew limit whose driver is a buffer.
proc slew_nets {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach pin [slew_violators] {
        regsub -all {([][])} $pin {\\\1} odb_pin
        set iterm [$block findITerm $odb_pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [clock_carrying [$iterm getNet]]} {
            continue
        }
        dict set nets [[$iterm getNet] getName] 1
    }
    return [dict keys $nets]
}

proc sta_leaves {} {
    set leaves [dict create]
    foreach item [clock_slew_violators] {
        dict set leaves [lindex $item 2] 1
    }
    return [dict keys $leaves]
}

# ----------------------------------------------------------------------------
# Hold on extracted routes
# ----------------------------------------------------------------------------
# The first session repairs hold on the global estimates of the nets it
# changes, and about 4 ps of that margin was gone once they were routed and
# extracted (run 15: +5.8 ps at FF in the sign-off against a 10 ps margin).
# Here every endpoint below the margin at the fast corner gets a hold buffer
# in front of its pin, placed beside it, and a buffer already there grows to
# the next hold buffer. A change whose endpoint falls below the setup guard
# at the slow corner is undone. The new net is one cell long, so the old
# net's extracted parasitics still stand for its route until the next
# extraction judges the result.
set ::hold_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc hold_endpoints {margin} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 5000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        lappend ends [$path_end pin]
    }
    return $ends
}

proc repair_hold_extracted {margin guard label} {
    set block [ord::get_db_block]
    set inserted 0
    set grown 0
    set undone 0
    set held [dict create]
    for {set pass 0} {$pass < 6} {incr pass} {
        set changed 0
        foreach pin [hold_endpoints $margin] {
            set name [get_full_name $pin]
            if {[dict exists $held $name]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                dict set held $name [list port $pin]
                continue
            }
            set net [$iterm getNet]
            set driver [$net getFirstOutput]
            set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
            set own [expr {$driver_inst ne "NULL" && [string match eco_holdbuf_* [$driver_inst getName]] &&
                           [llength [$net getITerms]] == 2}]
            if {$own} {
                set master [[$driver_inst getMaster] getName]
                set step [lsearch $::hold_masters $master]
                if {$step < 0 || $step == [llength $::hold_masters] - 1} {
                    dict set held $name [list largest $pin]
                    continue
                }
                $driver_inst swapMaster [[ord::get_db] findMaster [lindex $::hold_masters [expr {$step + 1}]]]
                if {[get_property $pin slack_max] < $guard} {
                    $driver_inst swapMaster [[ord::get_db] findMaster $master]
                    dict set held $name [list setup $pin]
                    incr undone
                    continue
                }
                incr grown
            } else {
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::hold_masters 0]] \
                                eco_holdbuf_$::hold_index]
                set buffer_net [odb::dbNet_create $block eco_holdnet_$::hold_index]
                incr ::hold_index
                $iterm disconnect
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $buffer_net
                $iterm connect $buffer_net
                set box [$iterm getBBox]
                $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
                $buffer setPlacementStatus PLACED
                if {[get_property $pin slack_max] < $guard} {
                    $iterm disconnect
                    $iterm connect $net
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $buffer_net
                    dict set held $name [list setup $pin]
                    incr undone
                    continue
                }
                incr inserted
            }
            incr changed
        }
        eco_summary "${label}_hold_$pass"
        if {$changed == 0} {
            break
        }
    }
    dict for {name item} $held {
        lassign $item reason pin
        puts [format "KATUN eco hold_left %s %s slack_min %.1f slack_max %.1f" $name $reason \
                  [get_property $pin slack_min] [get_property $pin slack_max]]
    }
    puts "KATUN eco $label hold_buffers $inserted grown $grown undone $undone"
    return [expr {$inserted + $grown}]
}

# Drivers of data pins still over the slew limit step to a faster
# threshold voltage, which keeps the footprint and every wire. A step that
# takes hold at the fast corner below the floor is undone.
proc slew_vt {hold_floor label} {
    set block [ord::get_db_block]
    set stepped 0
    foreach pin [slew_violators] {
        regsub -all {([][])} $pin {\\\1} odb_pin
        set iterm [$block findITerm $odb_pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [clock_carrying [$iterm getNet]]} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![regexp {^(.+_ASAP7_75t_)(R|L)$} [$master getName] match stem flavour]} {
            puts "KATUN eco slew_vt $pin driver [$inst getName] [$master getName] has no faster flavour"
            continue
        }
        set fast [[ord::get_db] findMaster ${stem}[expr {$flavour eq "R" ? "L" : "SL"}]]
        if {$fast eq "NULL" || [barred [$fast getName]]} {
            continue
        }
        set hold_before [sta::worst_slack -min -corner fast]
        $inst swapMaster $fast
        set hold_after [sta::worst_slack -min -corner fast]
        if {$hold_after < $hold_floor && $hold_after < $hold_before} {
            $inst swapMaster $master
            puts "KATUN eco slew_vt $pin driver [$inst getName] undone for hold"
            continue
        }
        puts "KATUN eco slew_vt $pin driver [$inst getName] [$master getName] to [$fast getName]"
        incr stepped
    }
    puts "KATUN eco $label slew_vt_steps $stepped"
    return $stepped
}

# ----------------------------------------------------------------------------
# Hold after the last route, without a route
# ----------------------------------------------------------------------------
# The second session's route moves wires of nets beside its new cells,
# clock leaves among them, and run 16's extracted result read 7.2 ps at the
# fast corner on one endpoint that had 16 ps before that route
# (s1_operand[33]_reg to s2_operand[33]_reg: the capture clock's leaf
# lengthened). The last session therefore raises each endpoint still below
# the margin by threshold-voltage steps alone (SLVT to LVT, LVT to RVT),
# which keep every pin's layout and so every wire and its extraction. On
# the endpoint's worst hold path, cells are taken from the endpoint back to
# the launching register, clock tree cells and the capturing register
# left out, one step per pass. A step is undone when the slow corner's
# worst setup slack falls below the guard (or below its value before the
# step, if that was already under the guard), or the endpoint's hold slack
# does not grow.
proc hold_vt_slow {margin guard label} {
    set slowed 0
    set undone 0
    set tried [dict create]
    for {set pass 0} {$pass < 60} {incr pass} {
        # Endpoints are kept by name: a swap rebuilds the cell's timing arcs,
        # and a path found before it must not be read after it (an assertion
        # in the timer stopped the session when one was).
        set ends {}
        foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 500 \
                              -endpoint_path_count 1 -slack_max $margin] {
            lappend ends [get_full_name [$path_end pin]]
        }
        if {[llength $ends] == 0} {
            break
        }
        set changed 0
        foreach end_name $ends {
            set end_pin [get_pins $end_name]
            set path_end [lindex [find_timing_paths -path_delay min -corner fast -to $end_pin \
                                      -endpoint_path_count 1] 0]
            if {$path_end eq "" || [$path_end slack] >= $margin} {
                continue
            }
            set end_inst [[sta::sta_to_db_pin $end_pin] getInst]
            set insts {}
            foreach pin [[$path_end path] pins] {
                if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst eq ""} {
                    continue
                }
                if {$inst eq $end_inst || [lsearch -exact $insts $inst] >= 0} {
                    continue
                }
                set clock 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" &&
                        [$iterm isOutputSignal]} {
                        set clock 1
                    }
                }
                if {!$clock} {
                    lappend insts $inst
                }
            }
            foreach inst [lreverse $insts] {
                set name [$inst getName]
                if {[dict exists $tried $name]} {
                    continue
                }
                set master [$inst getMaster]
                if {[$master isBlock] || ![regexp {^(.+_ASAP7_75t_)(SL|L)$} [$master getName] match stem flavour]} {
                    continue
                }
                set slow [[ord::get_db] findMaster ${stem}[expr {$flavour eq "SL" ? "L" : "R"}]]
                if {$slow eq "NULL" || [barred [$slow getName]]} {
                    continue
                }
                dict set tried $name 1
                set setup_before [sta::worst_slack -max -corner slow]
                set hold_before [get_property $end_pin slack_min]
                $inst swapMaster $slow
                set floor [expr {min($guard, $setup_before)}]
                if {[sta::worst_slack -max -corner slow] < $floor ||
                    [get_property $end_pin slack_min] <= $hold_before} {
                    $inst swapMaster $master
                    incr undone
                    continue
                }
                puts [format "KATUN eco hold_vt %s %s to %s for %s hold %.1f to %.1f ps" $name \
                          [$master getName] [$slow getName] [get_full_name $end_pin] \
                          $hold_before [get_property $end_pin slack_min]]
                incr slowed
                incr changed
                break
            }
        }
        if {$changed == 0} {
            break
        }
    }
    foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 500 \
                          -endpoint_path_count 1 -slack_max $margin] {
        puts [format "KATUN eco hold_vt_left %s slack_min %.1f" [get_full_name [$path_end pin]] [$path_end slack]]
    }
    puts "KATUN eco $label hold_vt_steps $slowed undone $undone"
    eco_summary "${label}_hold_vt"
    return $slowed
}
