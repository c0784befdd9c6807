# ----------------------------------------------------------------------------
# eco1_procs.tcl  Queries and edits of the drain ECO
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc eco1_fail {message} {
    puts "KATUN eco1 FAIL $message"
    error "eco1: $message"
}

# Bus bits of register names are stored with escaped brackets.
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        eco1_fail "instance $name not found"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco1_fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    return "NULL"
}

# Buffers (hold and repair buffers among them) pass a value on, and
# inverters pass it on inverted.
proc pass_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        return 0
    }
    if {[regexp {^INV} $master]} {
        return 1
    }
    return -1
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return "NULL"
}

# The first cell behind a pin that is not a buffer or an inverter, with
# the number of inversions on the way.
proc source_gate {iterm} {
    set parity 0
    set net [$iterm getNet]
    for {set step 0} {$step < 64} {incr step} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            eco1_fail "net [$net getName] has no driving cell"
        }
        set inst [$driver getInst]
        set kind [pass_kind $inst]
        if {$kind < 0} {
            return [list $inst $parity]
        }
        set parity [expr {$parity ^ $kind}]
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    eco1_fail "no logic cell behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Every net fed by a flop's QN through buffers and inverters, with its
# polarity against the flop's state (1 for the state itself, 0 inverted).
proc flop_tree {flop} {
    set root [pin_net $flop QN]
    set tree [dict create [$root getName] 0]
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net polarity]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set kind [pass_kind $inst]
            if {$kind < 0} {
                continue
            }
            set out [output_iterm $inst]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                continue
            }
            set next [$out getNet]
            set next_polarity [expr {$polarity ^ $kind}]
            if {![dict exists $tree [$next getName]]} {
                dict set tree [$next getName] $next_polarity
                lappend queue $next $next_polarity
            }
        }
    }
    return $tree
}

# Input pins of a cell whose net is in a flop's tree with the given
# polarity
proc pins_from_tree {inst tree polarity} {
    set pins {}
    foreach iterm [signal_inputs $inst] {
        set name [[$iterm getNet] getName]
        if {[dict exists $tree $name] && [dict get $tree $name] == $polarity} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc one_pin {pins what} {
    if {[llength $pins] != 1} {
        eco1_fail "$what: [llength $pins] candidate pins"
    }
    return [lindex $pins 0]
}

# Combinational cells (not buffers or inverters) that read a tree. The
# scan chain reads a flop's QN too, at the next flop's SI.
proc tree_readers {tree} {
    set block [ord::get_db_block]
    set readers [dict create]
    dict for {name polarity} $tree {
        foreach iterm [[$block findNet $name] getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[pass_kind $inst] < 0 && ![[$inst getMaster] isSequential]} {
                dict set readers [$inst getName] $inst
            }
        }
    }
    return [dict values $readers]
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

proc inst_centre {inst} {
    set box [$inst getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc driver_centre {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        eco1_fail "net [$net getName] has no driving cell"
    }
    return [inst_centre [$driver getInst]]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# A spare is free while every input sits on its cluster's tie net and its
# output is open.
proc spare_is_free {inst} {
    foreach iterm [signal_inputs $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match {spare_c*_low} [$net getName]]} {
            return 0
        }
    }
    set out [output_iterm $inst]
    return [expr {$out eq "NULL" || [$out getNet] eq "NULL"}]
}

proc free_spares {master} {
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {spare_c*} [$inst getName]] && [[$inst getMaster] getName] eq $master &&
            ![dict exists $::eco1_taken [$inst getName]] && [spare_is_free $inst]} {
            lappend spares $inst
        }
    }
    return $spares
}

proc nearest_spare {master point} {
    set best "NULL"
    set best_distance 1e9
    foreach inst [free_spares $master] {
        set d [distance [inst_centre $inst] $point]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq "NULL"} {
        eco1_fail "no free spare $master left"
    }
    dict set ::eco1_taken [$best getName] 1
    return [list $best $best_distance]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Every net that gains or loses a pin is recorded, so that only those are
# routed again.
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco1_touched [$net getName] 1
    }
}

proc move_pin {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        eco1_fail "net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    touch $net
    return $net
}

# A spare's tie net is held with dont_touch, which refuses a pin change,
# so it is released for the edit and held again afterwards.
proc release_spare {inst} {
    $inst setDoNotTouch 0
    foreach iterm [signal_inputs $inst] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            dict set ::eco1_held [$net getName] 1
        }
    }
}

proc hold_tie_nets {} {
    set block [ord::get_db_block]
    foreach name [dict keys $::eco1_held] {
        [$block findNet $name] setDoNotTouch 1
    }
}
