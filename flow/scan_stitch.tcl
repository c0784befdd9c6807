# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location, one clock each
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set chain_count $::env(KATUN_SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]

# Driver of a net: an output pin or an input port
proc net_driver {net} {
    set iterm [$net getFirstOutput]
    if {$iterm ne "NULL"} {
        return $iterm
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# Input pin that a buffer, inverter or clock gate passes on
proc pass_through {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [$inst findITerm CLK]
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
        return [$inst findITerm A]
    }
    return NULL
}

# Source behind buffers and inverters (and clock gates): a port name, or an
# output pin of a cell that passes nothing through.
proc trace_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[string match *dbBTerm* $driver]} {
            return $driver
        }
        set input [pass_through [$driver getInst]]
        if {$input eq "NULL"} {
            return $driver
        }
        set net [$input getNet]
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set flops {}
set domain_of {}
set clock_sources {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_sources $clock_net]} {
        dict set clock_sources $clock_net [trace_source $clock_net]
    }
    set source [dict get $clock_sources $clock_net]
    if {$source eq "NULL" || ![string match *dbBTerm* $source]} {
        utl::error FLW 131 "no clock port reaches [$inst getName]"
    }
    set clock [$source getName]
    if {$clock ni {core_clk host_clk}} {
        utl::error FLW 132 "[$inst getName] is clocked from $clock"
    }
    dict set domain_of $inst $clock
    dict lappend flops $clock $inst
}

# A first stage is a synchronizer's sync_stage1, or any flop that samples
# another clock's flop within a few gates of its D pin.
proc first_stage {inst domain_of} {
    if {[string first sync_stage1 [$inst getName]] >= 0} {
        return 1
    }
    set domain [dict get $domain_of $inst]
    set frontier [list [[$inst findITerm D] getNet]]
    set seen {}
    for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            set driver [net_driver $net]
            if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
                continue
            }
            set cell [$driver getInst]
            if {[dict exists $domain_of $cell]} {
                if {[dict get $domain_of $cell] ne $domain} {
                    return 1
                }
                continue
            }
            if {[[$cell getMaster] isBlock]} {
                continue
            }
            foreach iterm [$cell getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Boustrophedon over columns of the given width, for {x y item} entries
proc by_location {entries column} {
    set keyed {}
    foreach entry $entries {
        lassign $entry x y item
        set band [expr {int($x / $column)}]
        set along [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list $band $along $x $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

# The flops behind one clock gate stay together in a chain. Each change of
# leaf clock along a chain is a hold hazard once the tree is built, so the
# gate's flops are ordered among themselves and the gate takes its place in
# the chain at their centroid.
proc chain_order {insts column} {
    set groups {}
    foreach inst $insts {
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            dict lappend groups [[$driver getInst] getName] $inst
        } else {
            dict lappend groups "" $inst
        }
    }
    set units {}
    dict for {gate members} $groups {
        set entries {}
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            lappend entries [list $x $y $inst]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        if {$gate eq ""} {
            lappend units {*}[lmap entry $entries {list {*}[lrange $entry 0 1] [list [lindex $entry 2]]}]
        } else {
            set count [llength $members]
            lappend units [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
                               [by_location $entries [expr {$column / 4}]]]
        }
    }
    # A gate's flops can spread over tens of microns, so each group enters
    # the chain from whichever of its ends lies nearer the previous flop.
    set ordered {}
    foreach unit [by_location $units $column] {
        if {[llength $ordered] && [llength $unit] > 1} {
            lassign [[lindex $ordered end] getLocation] last_x last_y
            lassign [[lindex $unit 0] getLocation] head_x head_y
            lassign [[lindex $unit end] getLocation] tail_x tail_y
            set to_head [expr {abs($head_x - $last_x) + abs($head_y - $last_y)}]
            set to_tail [expr {abs($tail_x - $last_x) + abs($tail_y - $last_y)}]
            if {$to_tail < $to_head} {
                set unit [lreverse $unit]
            }
        }
        lappend ordered {*}$unit
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Chain contents
# ----------------------------------------------------------------------------
set column [expr {10 * [$block getDbUnitsPerMicron]}]
set chains {}
foreach {clock count} [list core_clk $core_chains host_clk 1] {
    if {![dict exists $flops $clock]} {
        utl::error FLW 133 "no scan flop on $clock"
    }
    set ordered [chain_order [dict get $flops $clock] $column]
    set total [llength $ordered]
    for {set piece 0} {$piece < $count} {incr piece} {
        set first [expr {$piece * $total / $count}]
        set last [expr {($piece + 1) * $total / $count - 1}]
        set chain [lrange $ordered $first $last]

        # No chain ends on a synchronizer's first stage
        set end [expr {[llength $chain] - 1}]
        while {$end >= 0 && [first_stage [lindex $chain $end] $domain_of]} {
            incr end -1
        }
        if {$end < 0} {
            utl::error FLW 134 "chain on $clock holds only synchronizer first stages"
        }
        set tail [lindex $chain $end]
        set chain [concat [lreplace $chain $end $end] [list $tail]]
        lappend chains [list $clock $chain]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 135 "port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan output low. Its tie cell gives way to the chain's
# last flop, behind whatever port buffer the flow has added.
proc replace_tie {block port_name net} {
    set sink [$block findBTerm $port_name]
    set tied [$sink getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $tied]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            $sink disconnect
            $sink connect $net
            set loads 0
            foreach iterm [$tied getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                    incr loads
                }
            }
            if {!$loads && ![llength [$tied getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $tied
            }
            return
        }
        if {![string match BUF* $master]} {
            break
        }
        set sink [$inst findITerm A]
        set tied [$sink getNet]
    }
    utl::error FLW 136 "$port_name is not tied off in the netlist, so it cannot take a chain"
}

set index 0
set host_index $core_chains
foreach entry $chains {
    lassign $entry clock chain
    set number [expr {$clock eq "host_clk" ? $host_index : $index}]
    if {$clock ne "host_clk"} {
        incr index
    }

    set previous [port_net $block "scan_in\[$number\]"]
    foreach inst $chain {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            utl::error FLW 137 "[$inst getName] has its scan input connected already"
        }
        $si connect $previous
        set previous [output_net $block $inst]
    }
    replace_tie $block "scan_out\[$number\]" $previous
    utl::info FLW 138 "chain $number on $clock: [llength $chain] flops"
}
