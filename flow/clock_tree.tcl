# ----------------------------------------------------------------------------
# clock_tree.tcl  Trunk and branches of core_clk from the floorplan
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc micron {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Bank pairs from west to east
set banks {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend banks [list [micron [[$inst getBBox] xMin]] [micron [[$inst getBBox] xMax]] \
                           [micron [[$inst getBBox] yMin]]]
    }
}
set banks [lsort -real -index 0 $banks]
if {[llength $banks] != 8} {
    error "clock_tree.tcl: expected 8 banks, found [llength $banks]"
}
set pair_edges {}
set bank_south 1e9
foreach {west east} $banks {
    lappend pair_edges [lindex $west 0] [lindex $east 1]
    set bank_south [expr {min($bank_south, [lindex $west 2], [lindex $east 2])}]
}

# Sinks of the root and the registers behind each clock gate
set root_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated_net [[$inst findITerm GCLK] getNet]
        set xs {}
        set ys {}
        foreach leaf [$gated_net getITerms] {
            if {[$leaf isInputSignal]} {
                lassign [$leaf getAvgXY] - x y
                lappend xs $x
                lappend ys $y
            }
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lappend sinks [list $iterm [micron $x] [micron $y] [llength $xs]]
    } else {
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list $iterm [micron $x] [micron $y] 1]
    }
}

# Clock gates beside their registers
# Each gate is moved to the centroid of the registers or macro that it
# clocks, so that every gated subtree is short and its latency nearly the
# same.
set moved 0
foreach sink $sinks {
    lassign $sink iterm x y leaves
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
    incr moved
}
detailed_placement
puts "KATUN clock gates moved beside their registers $moved"

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# Trunk height: the south edge of the bank row, where the pin channels end
# and the channel registers stand, so that a branch reaches either the
# channel registers or the south band within the band's height.
set trunk_y $bank_south
lassign $pair_edges p1_west p1_east p2_west p2_east p3_west p3_east p4_west p4_east
set regions [list pair1 $p2_west pair2 $p2_east centre $p3_west pair3 $p3_east pair4 1e9]

proc region_of {regions x} {
    foreach {name bound} $regions {
        if {$x < $bound} {
            return $name
        }
    }
}

set branch_sinks [dict create]
foreach sink $sinks {
    lassign $sink iterm x y leaves
    set band [expr {$y >= $trunk_y ? "north" : "south"}]
    dict lappend branch_sinks "[region_of $regions $x]_$band" $sink
}

proc place_buffer {name master x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Branch buffers
# Each stands on the trunk line at the centroid of its registers, and the
# tree builder then builds the trunk from the pin to the branch buffers and
# one subtree below each, balancing all of them for the latency below.
dict for {branch members} $branch_sinks {
    set sum_x 0.0
    set sum_y 0.0
    set leaves 0
    foreach sink $members {
        lassign $sink iterm x y count
        set sum_x [expr {$sum_x + $x * $count}]
        set sum_y [expr {$sum_y + $y * $count}]
        incr leaves $count
    }
    set buffer [place_buffer clkbranch_core_$branch BUFx12_ASAP7_75t_L [expr {$sum_x / $leaves}] $trunk_y]
    [$buffer findITerm A] connect $root_net
    set net [clock_net clkbranch_core_$branch]
    [$buffer findITerm Y] connect $net
    foreach sink $members {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "KATUN clock branch %-14s sinks %4d registers %5d at %6.1f %5.1f" $branch \
              [llength $members] $leaves [expr {$sum_x / $leaves}] [expr {$sum_y / $leaves}]]
}
puts [format "KATUN clock trunk at y %.1f um" $trunk_y]
detailed_placement
