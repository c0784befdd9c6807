# ----------------------------------------------------------------------------
# hold_buffer_kinds.tcl  Hold buffers counted by their endpoint's kind
# ----------------------------------------------------------------------------
# HOLD_ODB=build/flow/results/asap7/katun_aoe/eco/6_final.odb \
#     openroad -exit -threads 1 scripts/hold_buffer_kinds.tcl
#
# A chain of hold buffers is followed to the pins that it feeds. A buffer
# counts as macro when any of them is a macro pin, else as scan when any is
# a scan input, else as other. The kinds are those of the hold census of
# flow/post_cts.tcl.

set odb_file $::env(HOLD_ODB)
read_db $odb_file
set block [ord::get_db_block]

proc hold_buffer {inst} {
    set name [$inst getName]
    return [expr {[string match hold* $name] || [string match eco_holdbuf_* $name]}]
}

proc sink_kind {inst depth} {
    set kinds {}
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        return other
    }
    foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        if {[hold_buffer $sink] && $depth < 20} {
            lappend kinds [sink_kind $sink [expr {$depth + 1}]]
        } elseif {[[$sink getMaster] isBlock]} {
            lappend kinds macro
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend kinds scan
        } else {
            lappend kinds other
        }
    }
    foreach kind {macro scan other} {
        if {$kind in $kinds} {
            return $kind
        }
    }
    return other
}

set counts [dict create]
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} {
        continue
    }
    set stage [expr {[string match eco_holdbuf_* [$inst getName]] ? "eco_round2" : "repair"}]
    dict incr counts "$stage [sink_kind $inst 0]"
    dict incr counts "all [sink_kind $inst 0]"
}
foreach stage {repair eco_round2 all} {
    set line "HOLD_KINDS $stage"
    set total 0
    foreach kind {scan macro other} {
        set n [expr {[dict exists $counts "$stage $kind"] ? [dict get $counts "$stage $kind"] : 0}]
        append line " $kind $n"
        incr total $n
    }
    puts "$line total $total"
}
