# ----------------------------------------------------------------------------
# spare_cells.tcl  Spare gate clusters for metal-only fixes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# The kit has no two-input multiplexer, so AO22 with a spare inverter on the
# select serves as one. Every other cluster holds a scan flop.
set gate_mix {
    nand2  NAND2x1_ASAP7_75t_R  3
    nor2   NOR2x1_ASAP7_75t_R   2
    inv    INVx1_ASAP7_75t_R    2
    buf    BUFx2_ASAP7_75t_R    1
    aoi21  AOI21x1_ASAP7_75t_R  1
    oai21  OAI21x1_ASAP7_75t_R  1
    xor2   XOR2x1_ASAP7_75t_R   1
    xnor2  XNOR2x1_ASAP7_75t_R  1
    ao22   AO22x1_ASAP7_75t_R   1
}
set flop_master SDFHx1_ASAP7_75t_R
set tie_master  TIELOx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Cluster grid
# ----------------------------------------------------------------------------
# Columns every 24 um and rows every 13 um over the core. A cluster is kept
# only where its box, grown by the keep-out, clears every macro and its halo,
# so none sits under a macro or in a bank pin channel.
set pitch_x    24.0
set pitch_y    13.0
set cluster_w   5.0
set keep_out    3.0
set halo        $::env(KATUN_SPARE_HALO)

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

# Bank row spans and log macros, grown by the halo
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($units) - $halo}] [expr {[$box yMin] / double($units) - $halo}] \
                          [expr {[$box xMax] / double($units) + $halo}] [expr {[$box yMax] / double($units) + $halo}]]
}

# The banks stand in two groups of four, and the channels between them are
# the hold buffers' room, so each group is blocked as one span.
proc group_span {boxes} {
    lassign [lindex $boxes 0] x0 y0 x1 y1
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set x0 [expr {min($x0, $bx0)}]
        set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
    }
    return [list $x0 $y0 $x1 $y1]
}

set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set west {}
set east {}
set spans {}
foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$y1 < $core_y1 - 1.0} {
        lappend spans $box
    } elseif {$x1 < $centre_x} {
        lappend west $box
    } else {
        lappend east $box
    }
}
foreach group [list $west $east] {
    if {[llength $group]} {
        lappend spans [group_span $group]
    }
}

proc clear_of {x0 y0 x1 y1 spans} {
    foreach span $spans {
        lassign $span sx0 sy0 sx1 sy1
        if {$x1 > $sx0 && $x0 < $sx1 && $y1 > $sy0 && $y0 < $sy1} {
            return 0
        }
    }
    return 1
}

set sites {}
set column 0
for {set x [expr {$core_x0 + $pitch_x / 2.0}]} {$x + $cluster_w < $core_x1} {set x [expr {$x + $pitch_x}]} {
    set row 0
    for {set y [expr {$core_y0 + 4.0}]} {$y + 2.0 < $core_y1} {set y [expr {$y + $pitch_y}]} {
        if {[clear_of [expr {$x - $keep_out}] [expr {$y - $keep_out}] \
                      [expr {$x + $cluster_w + $keep_out}] [expr {$y + 1.0 + $keep_out}] $spans]} {
            lappend sites [list $column $row $x $y]
        }
        incr row
    }
    incr column
}

# ----------------------------------------------------------------------------
# Clock root for the spare flops
# ----------------------------------------------------------------------------
# The flops hang on the core clock's port net, and the tree builder takes
# them in as sinks. They carry no dont_touch, which would stop it.
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    utl::error FLW 150 "core_clk port or net not found"
}
set clock_net [$clock_port getNet]

# ----------------------------------------------------------------------------
# Placement of the clusters
# ----------------------------------------------------------------------------
proc place_at {inst x y units row_height} {
    set row [expr {int(round($y * $units / double($row_height)))}]
    $inst setLocation [expr {int(round($x * $units))}] [expr {$row * $row_height}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
}

set held {}
set gate_count 0
set flop_count 0
set cluster_count 0
foreach site $sites {
    lassign $site column row x y
    set prefix [format "spare_c%02d_r%d" $column $row]

    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tielo]
    set low [odb::dbNet_create $block ${prefix}_low]
    lappend held $low
    [$tie findITerm L] connect $low
    lappend held $tie
    place_at $tie $x $y $units $row_height

    # Gates in two rows from the cluster's corner
    set offset 0.0
    set line 0
    foreach {kind master count} $gate_mix {
        for {set index 0} {$index < $count} {incr index} {
            set gate [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
            foreach iterm [$gate getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                    $iterm connect $low
                }
            }
            lappend held $gate
            if {$offset > $cluster_w} {
                set offset 0.0
                incr line
            }
            place_at $gate [expr {$x + $offset}] [expr {$y + ($line + 1) * $row_height / double($units)}] \
                $units $row_height
            set offset [expr {$offset + [[$gate getMaster] getWidth] / double($units)}]
            incr gate_count
        }
    }

    if {$cluster_count % 2 == 0} {
        set flop [odb::dbInst_create $block [$db findMaster $flop_master] ${prefix}_flop]
        foreach pin {D SI SE} {
            [$flop findITerm $pin] connect $low
        }
        [$flop findITerm CLK] connect $clock_net
        place_at $flop $x [expr {$y + ($line + 2) * $row_height / double($units)}] $units $row_height
        incr flop_count
    }
    incr cluster_count
}

# Supply pins
# global_connect skips a dont_touch instance (ODB-0383), so the spares' supply
# pins are joined here, before they are held.
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set supply_pins 0
foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[$iterm getNet] eq "NULL" && [dict exists $supply_nets $type]} {
            $iterm connect [dict get $supply_nets $type]
            incr supply_pins
        }
    }
}

# Ties, gates and their nets are held once every pin is connected, because
# a dont_touch net takes no new connection.
foreach object $held {
    $object setDoNotTouch 1
}

set cell_count [llength [$block getInsts]]
utl::info FLW 151 [format "spare cells: %d clusters, %d gates, %d scan flops, %d tie cells, %d supply pins joined (%.2f%% of %d cells)" \
    $cluster_count $gate_count $flop_count $cluster_count $supply_pins \
    [expr {100.0 * ($gate_count + $flop_count + $cluster_count) / $cell_count}] $cell_count]
